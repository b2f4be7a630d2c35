Lompoc-KC specification
=======================

Lompoc-KC is the constant cache of one shader core. It serves the core's two SIMD engines, holds 512 vec4 constants in two identical copies (one per engine) and fetches missing windows from L2 over an AXI4 read port. Each engine reads four constants per bundle and gets them as fifteen 32-bit operands, so the block delivers eight reads per clock. The block is built flat in ASAP7 with OpenROAD-flow-scripts, at 1.0 GHz on ``core_clk`` at the slow corner (SS, 0.63 V, 100 C) with on-chip variation.

Everything that is seen at the ports is given in the interface specification (Lompoc-KC interface). This note is the plan behind it: the units, the pipeline, the clocks and resets, the floorplan and the budgets.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - clock
     - job
   * - lock table
     - ``kc_lock_table``
     - core
     - clause interfaces, clause queues, descriptors, search ports, allocator, table
   * - front end (x2)
     - ``kc_front_end``
     - core
     - bundle and skid registers, slot maps, address generation, conflicts, replay, ready
   * - bank array (x2)
     - ``kc_bank_array``
     - core
     - four banks of two ``fakeregfile_128x64``, read and write clock gates
   * - port multiplexers (x2)
     - ``kc_port_mux``
     - core
     - bank-to-port multiplexers, four 128-bit read-port registers
   * - swizzle crossbar (x2)
     - ``kc_swizzle``
     - core
     - 480 outputs from 16 channels, slot registers
   * - operand registers (x2)
     - ``kc_operand_out``
     - core
     - north-edge registers driving ``aluN_operand``
   * - refill
     - ``kc_refill``
     - core and fabric
     - request queue, AXI4 read manager, two asynchronous FIFOs, beat writes into both copies

SRAMs, clock gates and synchronizers are reached only through their wrappers (``kc_sram_128x64``, ``kc_clock_gate``, ``kc_sync``, ``kc_reset_sync``).

Read pipeline
-------------

A bundle taken at rising edge n goes through one register stage per edge. Each stage is placed where its data goes next.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
     - placed
   * - n
     - bundle register, with a one-entry skid register behind it
     - west front end
   * - n + 1
     - address generation, bank assignment, conflict detection and the replay decision; registered ``bundle_ready``, per-bank read enables and rows
     - west front end
   * - n + 2
     - SRAM samples its row (gated ``rclk``)
     - macro row
   * - n + 3
     - SRAM data (218 ps), bank-to-port multiplexers, read-port registers
     - above the macros
   * - n + 4
     - swizzle crossbar, slot registers
     - above the macros
   * - n + 5
     - operand registers, driving ``aluN_operand``
     - along the north edge

The ALU samples the operands at edge n + 6. With replays the stages from the read-port registers on advance once, on the last pass, so each read-port register loads in the pass that serves it and keeps its value until then. The bundle and row registers have a whole cycle to reach the macro rows, and the read-port registers sit above them, so the long wires of the block are each given a cycle of their own.

Storage
-------

Each copy holds 512 constants in four banks of 128 rows. A constant's physical address is {entry, offset}; the bank is bits 1:0 and the row bits 8:2. A bank is two macros side by side (bits 63:0 and 127:64) that share the read and write address. Reads use the read port only, so a refill never blocks a read. A refill beat is two constants in two banks and is written into both copies in the same cycle, so one beat writes eight macros. A refill only writes an entry that is filling, and no clause has issued on a filling entry, so a row is never read and written in one cycle.

The macro has typical Liberty only. Every figure that depends on its timing is an estimate, and the SDC derates it by 10%. The platform's behavioural model of the macro has other ports than its LEF, so the testbench uses the project's own model.

Lock table
----------

The lock table has ``LOCK_ENTRIES`` entries, shared by both engines. An entry holds a tag (buffer, window index), a fill state (free, filling, resident), a stale bit, a zero bit, one lock bit for each clause slot of each engine, and its place in the release order. Each engine has ``CLAUSE_SLOTS`` clause slots, the larger of six and ``LOCK_ENTRIES`` / 8 + 1, used in circular order. At 16 entries that is six slots and twelve lock bits per entry.

- Each engine has its own search port, which compares the windows of its oldest header that is not yet locked with every tag in one cycle. Hits lock their entries at the end of that cycle.
- A header taken straight into the search register locks its hits in its first lookup cycle and asks for its misses from its second; a header that waited in its slot asks from its first. In each cycle the lowest window that misses in that cycle asks, but only if it can allocate: an allocatable entry exists and, for a window that has to be fetched, the fill request register has room. The allocator grants one request per cycle, round robin between the engines, so a granted miss always allocates, and the loser looks up again in the next cycle, where it finds the new tag. Two misses on one window therefore give one allocation.
- The fill request register loads the burst address in the cycle after each fetch and cannot take a new request in that cycle. Misses that have to be fetched therefore allocate at most one every second cycle, shared by both engines, which is several times the rate at which the AXI port returns windows. A window beyond its buffer needs no fetch and can allocate in any cycle.
- The table is read and written in the same cycle, so the only table write that a lookup cannot see is one made in the same cycle. A lock set by either search port in the cycle of an allocation is therefore forwarded to victim choice, and takes its entry out of it.
- Packets (descriptor writes and invalidations) are granted by the same arbiter. In the cycle a packet is granted, no lookup takes effect.
- Headers of one engine are looked up in order, one at a time. The clause at the search port holds at most three locks while it waits, and every older clause of its engine is fully locked and will run and release. The other engine's later clauses could still lock every released entry again (six slots of four windows hold 24 locks against 16 entries), so a miss could wait for as long as that engine keeps sending. An engine whose miss found no allocatable entry in the last cycle therefore keeps the other engine's hits from locking, and from leaving victim choice. The clauses locked by then run and release, and because the two clauses at the search ports hold at most six locks, an entry becomes allocatable at every allowed size. The other engine can still take that entry first, through the round robin, through a miss with no fetch in the cycle after a fetch, or through a hit in the next cycle, since the hold-off ends once an entry was allocatable. The turn then rests with the waiting engine, which gets the next entry that both engines ask for. Each of its windows therefore gets an entry within a few rounds of releases, whatever the other engine sends, and the oldest clause of each engine finishes locking in bounded time. The pipeline model checks at its sizes that the other engine takes at most 4 x WINDOWS + 1 locks while a miss waits (protocol notes, Properties).
- The hold-off acts only while a miss finds no allocatable entry, which needs every entry to be locked, filling or stale, so outside such waits clauses that hit keep the full bundle rate. During one, the other engine's hits wait even on entries that the waiting header holds itself, and an entry that they hit can be taken as the victim and fetched again later.

The clock gates of the entry tags, the descriptors, the fill request and each engine's search and size registers open on enables taken from registered state. An entry's tag gate opens when an engine with its sizes loaded has a window left to lock and the entry is a possible victim (the lowest free entry, or with none free, any resident entry that is neither stale nor locked). A descriptor's gate opens while either engine's packet register holds a descriptor write to it, even one still waiting behind its engine's headers, and an engine's size gate opens while either engine holds a descriptor write. The search register's gate opens when a header is waiting or one can be taken into the slot that is looked up next, and the header is written when one is there and the search register is free (empty, or done with its header by hits or by the granted allocation). The exact write depends on the search result and the arbiter grant, which come too late for the gate's setup once the clock tree is built, so it only selects between the new value and the held one at the register's input. These gates therefore open in more cycles than they write. The search register's write also waits for a header to arrive, so the clause interface reaches its data inputs and not its gate. The header slots' gates still open on the clause handshake itself. With ``scan_en`` low, ``scripts/gate_enable_equiv.sh`` proves the flattened lock table equivalent, register by register, to the same RTL with every gate opened only on the exact write (2,938 points at commit 9ac6792, 838 s).

Clause rate
~~~~~~~~~~~

A clause slot is taken at the edge that takes its header and is free again one cycle after the last pass of its clause's last bundle. For a header that hits in every window, followed by B conflict-free bundles offered at full rate, the slot is used as below, counting from the edge h that takes the header.

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - h
     - header taken into the search register
   * - h + 1
     - hits locked
   * - h + 2
     - clause issued (decided in the cycle before), bundle ready registered
   * - h + 3
     - first bundle taken
   * - h + 3 + B
     - last pass made, release registered
   * - h + 4 + B
     - slot free and the clause's locks cleared, clause ready registered
   * - h + 5 + B
     - next header taken into the slot

A slot therefore turns over in 5 + B cycles, and S slots keep one bundle per cycle as long as S x B is at least 5 + B. One-bundle clauses need six slots. The plan's ``LOCK_ENTRIES`` / 8 + 1 is kept as a lower bound because it keeps the full-table wait reachable, and it only decides from 48 entries on. At 16 entries the clauses of both engines can hold 2 x 6 x 4 = 48 locks against 16 entries.

With the plan's three slots, this turnover allows one-bundle clauses one bundle every two cycles and two-bundle clauses six bundles in seven. The workload run then gave 7.462 reads per clock, 8.000 on long clauses and 6.992 on clauses of one to four bundles (signoff bench run at commit 09ca167). With six slots it gives 8.000 on long clauses and 8.000 on clauses of one to four bundles (17,512 reads over 2,189 cycles), and the latency of a conflict-free bundle stays at 6 cycles (signoff bench run at commit 235e760).

The turnover itself was left as it is. Releasing a cycle earlier would need a path from the front end's conflict logic to the clause queue, and issuing in the lookup cycle would add the issue decision to the search path. Both are among the longest paths of the block. With more slots, the slot select in front of ``seqN_clause_ready`` and ``seqN_bundle_ready`` grows, so both ready registers are computed for the current and the following slot from registered state, and the late handshake only picks between the two.

Refill
------

The refill unit takes fills in allocation order and issues one AXI burst per window (``arlen`` 15, ``arid`` the entry, the address captured at allocation). Requests cross to the fabric domain through a small asynchronous FIFO, and beats cross back through an asynchronous FIFO of 256-bit beats with their ID, response and last flag. Each entry counts its beats, so interleaved bursts are written to the right rows. The core side writes each beat into both copies and marks the entry resident after its last beat.

Every crossing is a Gray-pointer FIFO or a two-flop synchronizer behind a wrapper, bounded in the SDC by ``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``.

Gray pointers and handshake flags are bounded by the shorter of the two periods (1.0 ns) in both directions. A core-side pointer can step every 1.0 ns, so a bound of one fabric period (1.25 ns) would let two of its bits reach the fabric synchronizer a whole source cycle apart, and the synchronized value could then be neither the old nor the new pointer. FIFO words are bounded by the reading side's period, because they are read only after their pointer has crossed.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - functional
     - shift
     - setup uncertainty
     - hold uncertainty
   * - core
     - ``core_clk``
     - 1.000 ns
     - 10.0 ns
     - 30 ps
     - 8 ps
   * - fabric
     - ``fabric_clk``
     - 1.250 ns
     - 10.0 ns
     - 35 ps
     - 8 ps

The two clocks are asynchronous. ``core_clk`` enters on the west edge, between the two engines' pin groups, and ``fabric_clk`` on the south edge beside the AXI pins. The fabric domain is only the AXI side of the two FIFOs and stays at the south centre.

Clock gates (ASAP7 ICG, test enable from ``scan_en``) stop the clock of the read-port, slot and operand registers, the lock-table entries, the descriptors, the FIFO storage, and the macros' clock pins: ``rclk`` per bank by its read enable and ``wclk`` by the refill write enable.

Clock tree
~~~~~~~~~~

The flow's tree builder makes one tree for each clock. It puts the clock pins of the 162 register clock gates on a tree of their own, builds a separate tree behind each gate, and puts the 1,083 ungated registers on a third tree that shares only the clock port with the others. Its latency balancer then adds delay buffers until the gated registers and the mean of the ungated ones meet, so the ungated registers' tree starts behind a chain of delay buffers. After the tree is built, the SDC is read again with ``clock_tree_built`` set, so that the port budgets count from the mean register arrival, and setup and hold are repaired at both corners from there.

Every register of a clock must lie within 40 ps of that clock's mean arrival at both corners. Sign-off allows registers on port paths 50 ps from the mean (5% of the period), and the 10 ps between the two covers the change from the placement estimate of the clock wires to their extracted values. The same window bounds the skew that setup and hold repair must absorb between gated groups. ``make check-clocks`` reads every register clock pin at the slow and the fast corner and fails outside the window. The ECO stage holds the routed tree to it as well. On the extracted parasitics it splits every leaf with a register more than 35 ps after its clock's mean, and puts a copy of the leaf buffer in front of every leaf with a register more than 35 ps before the mean, unless that would take the leaf's latest register past 35 ps. On base-12's routed database this took core_clk from -42.5/+82.1 ps to -38.4/+30.3 ps on the estimate, before the repair and the new route. On base-16 it did not: the routed window went from -56.5/+118.1 ps to -35.1/+90.5 ps, for the reason given at the end of this section.

In run base-07 the window was -68/+82 ps at the slow corner before repair. Most of it came from the macro clock taps below, not from the tree builder: 9 of the 32 macro clock gates had been tapped from the delay chain in front of the ungated registers' tree, whose load (49 fF and 90 ps of slew) made all 1,083 ungated registers 110 ps late. Each gate now hangs on its tap through a buffer placed at the tap's driver, so a tree net carries one buffer input rather than the wire to the gate. On the placed database of run base-08a this gives -37.5/+37.6 ps at the slow corner and -21.5/+21.8 ps at the fast corner, with port registers at most 37.6 ps from the mean.

Clock-pin slew is limited at sign-off to 60 ps at the typical corner, and routed clock wires read about 30% slower than their placement estimate (base-07: 93.5 ps estimated, 120.9 ps extracted at SS). The tree builder cuts the tree behind a gate into leaves by sink count alone and never clusters nets of 200 sinks or fewer, so the 44 descriptor registers behind one gate, spread over 107 um, got leaves 72 um long with 79 ps of slew. After the macro taps, every leaf net whose clock pins exceed 40 ps at either corner is cut along its long side into runs of about 25 um, each driven by a copy of the leaf buffer from the same parent net, so the path depth is unchanged. On base-08a's tree this took the worst clock-pin slew from 79.4 to 40.0 ps at SS with 87 buffers, and the window stayed at -38.6/+36.7 ps. Once routed (run base-10), 1,401 of the 1,449 leaves read within 10% of that estimate and 1,441 within 50%. The worst six, read-port leaves in the band above the macros, were routed around its congestion (one spans 29 um of registers and got 92 um of wire) and read 58 to 76 ps at SS, up to 2.7 times the estimate. The ECO stage therefore splits every leaf whose clock pins exceed 55 ps at SS on the extracted parasitics again, into runs of 12 um. At 0.88 times the SS slew, which is what the worst leaf showed at TT, 55 ps leaves about 12 ps under the 60 ps limit for the new nets' routes (run base-10e). The split leaves and their parent nets are then estimated again before the ECO's timing repair, because the timer would otherwise keep their extracted wires. On run base-12 a split leaf's parent kept a routed detour of 24.6 fF, the repair saw that launch clock 21 ps late, and a scan link missed hold by 10.5 ps once the net was routed again.

Both splits cut a run only among sinks that can be wired without crossing a macro. Two sinks fall in one group when the box between their centres meets no macro, and each group is cut into runs of its own, so a leaf that does not straddle a macro is cut as before. Without the groups a run could hold registers on both sides of a macro, and its copy of the leaf buffer at the run's centre left the far ones behind it. On reduced-20 one split leaf of engine 0's slot map got 95.6 um of wire for 27.7 um of half-perimeter, and its clock pins slewed at 83.0 ps at TT.

Last, every register clock gate whose group lies more than 25 ps from the mean of all registers is moved: a late gate to the tree net above it whose arrival brings its group nearest the mean, an early gate behind delay buffers of about 22 ps each, for up to four rounds. The gates of the macros are left where their taps put them. The move is judged from the driver's arrival and the wire, without the load that the gate adds, which also slows every gate below the net it joins. Each round is therefore checked on the next one's arrivals: a round that leaves the worst gate later than before is undone whole, and the later rounds move at most one gate onto a net, while a single moved gate that came no nearer the mean goes back and stays. On base-09's tree this moved 31 of the 162 gates, added 9 delay buffers, and took the window at the slow corner from -41.6/+53.1 ps to -32.8/+24.1 ps (port registers within 31.7 ps of the mean), at a cost of 20 ps of setup before repair. In the reduced revision (run reduced-04) a round that piled thirteen gates onto one delay net was undone, and the window at the slow corner is still -28.3/+52.6 ps on the placement estimate.

Before the rounds, a register that the tree builder hung on a branch net beside that branch's leaf buffers is moved to the nearest of those leaf buffers, which puts it at the depth of its siblings. In base-09's tree this was one response FIFO register of ``fabric_clk``, 40.3 ps before the mean, and the fabric window went from -40.3/+11.8 ps to -10.1/+11.1 ps at the slow corner.

The register that the port budgets count from is chosen when the SDC is read after the tree is built, as the one nearest the mean arrival. The balance step changes the tree after that, so the reference can sit under a net that it loaded. In run reduced-04 the reference register's clock read 105 ps later on global-route parasitics than on the placement estimate, and every west input budget moved with it. The SDC is therefore read a second time after the balance step, before the repair. A trial that also read it a third time on global-route parasitics (run base-10b) started the base's global-route repair at -177.2 ps against base-10's -117.6 ps, but run base-11, with one reading only, started at -157.6 ps on 1,739 endpoints: the global routes of two nearly equal trees differ that much, and the reading was not the cause. In the reduced revision the repair then started at -132.0 ps on 1,639 endpoints, against -300.4 ps on 2,140 in reduced-04 (run reduced-06).

The macros' inputs need 50 ps of hold (55 ps with the 10% derate on their typical view). Rather than buffer 1,280 macro inputs, the macro clock pins are taken from the register tree early:

- Each bank's read gate and write gate drive two macro clock pins of 25 fF each. Before the tree is built, each is split into one ``ICGx8DC`` gate per macro, which keeps the slew at the macro pin near that of a register's clock pin.
- These 32 gates are kept off the clock net while the tree is built. The tree builder would otherwise give them a macro tree of their own and balance them to the registers.
- After the tree is built, each gate is connected through a BUFx4 to the tree net whose arrival, with the buffer, the wire and the gate's delay, brings its macro pins about 60 ps ahead of the mean register arrival (``MACRO_CLOCK_EARLY_PS``). A gate whose pins still come late moves one level up the tree, for up to three rounds. The arrivals are read at the slow corner. At the fast corner the whole tree is faster and the advance shrinks with it, so the hold repair after the tree buffers what is left, in the pair channels.

This takes the same time from stage 3 (address to the macro) and gives it to stage 4 (macro data to the read-port registers); at global route in run base-05 the macro inputs kept 161 ps of setup slack and the paths from the macros 651 ps, while hold at the macro write-data inputs was still 20 ps short at FF. The clock gates of the registers see the same effect by construction: their clock pins are reached before the buffers under them, so their enables must arrive that much earlier than a register's data.

The west inputs need hold delay at the fast corner even where their capture registers sit at the mean. The budget counts an input's minimum delay from the reference register's early clock, while the capture register's clock is read late, and the timer takes no common path out between the two. At FF that costs about 21 ps (the 10% between early and late on a 215 ps tree), and with the 8 ps uncertainty and 6.5 ps of register hold it outweighs the 14 ps of port buffer and wire. The skid, bundle and header-slot registers also lie up to 12 ps after the mean at SS, so on base-14's tree 345 of the 354 west inputs missed hold by up to 63 ps at FF before repair. With BUFx2, the only buffer that the platform allows, the repair put 1,245 of its 2,292 buffers within 15 um of the west pins, and those gcells overflowed after the global-route repair (runs base-13 and reduced-11). The hold repair may therefore use the platform's LVT delay cells, which stay barred for every other step. It takes HB4xp67, about 30 ps at FF for 1.4 times the area of a BUFx2, and on the same tree it added 1,411 cells, 551 of them within 15 um of the pins, at the same worst setup of +2.0 ps. The resizer gives up on a few endpoints in each call (base-15: one scan link at -24.0 ps after the global-route stage), so the ECO stage puts HB4xp67 cells in front of every endpoint that is still short of its hold margin, as long as its setup slack is at least 100 ps.

The ECO stage still repairs on estimates of the nets that it changes, and its full route can differ from them. On reduced-20 the parent net of a split leaf came out about 30 ps slower than its estimate, and a scan link under it missed hold by 19.0 ps at SS. On reduced-21 the ECO result read -24.8 ps at FF on its own extraction, where the stage had met 10.0 ps on its estimate. A last pass therefore reads the ECO stage's routed database with its own extraction at SS, TT and FF, and puts HB4xp67 cells in front of every endpoint with less than 3 ps of hold, by the same rule. Before that it takes the registers on port paths in functional mode (``test_mode`` and ``scan_en`` at 0), which sign-off holds within 50 ps of the mean. On reduced-20 engine 0's operand valid register lay 54.7 ps from it at SS. On the tree of run reduced-21 it hangs on the northernmost leaf of ``clkbuf_4_5__f_core_clk_regs``, one of the branch buffers that the ECO stage moved on reduced-20, 41 um from the buffer's new place, so its clock was timed on estimated nets until the route. A port register more than 45 ps from the mean at SS gets the next size of clock buffer on its leaf or on the branch above, stronger for a late register and weaker for an early one, where that brings the worst port register nearer the mean and leaves setup at 5 ps or more. A resized buffer keeps its nets, so the timer reads the change on the extracted wires, and only the routes at its pins are made again. Only the new cells are placed, and only their nets and the endpoints' driver nets are routed again, in a session of their own, so every other net keeps the wires that were extracted. The 3 ps cover the routes of those short nets. Where that route stops on a pin without an access point (DRT-1231), the wires of every net are removed and the design is routed again in a new session, as the ECO stage routes, and the margin then has to cover a new route of every net. On reduced-21 the route stopped this way, and a second route in the same session kept 452 markers, so the two routes run in separate sessions. A database that meets the margin passes through unchanged. The gap between this extraction and sign-off's has not yet been measured on a run of the pass.

Nets that join two pair channels cross the macro row, whose keep-out blocks the lower layers, and the router takes many of them round the macros. The placement estimate follows the Steiner tree straight across, so such a net can be two to three and a half times longer once routed (base-16). For a signal this shows as slew at the far loads: on base-16 one read-port select buffer drove 30 loads in the next channel at up to 484 ps. The ECO stage therefore puts the loads that are still over the slew limit after its upsizing behind a BUFx4 of their own, at their centre, or halfway to the driver where there is one load. For the clock it shows as late read-port registers, whose subtrees join four channels: on base-16 their upper nets carried up to 3.6 times the wire of the estimate, and the register arrivals on the extraction correlate with the estimate's at only r = 0.24 for ``core_clk``. The delay lies above the leaves, so the ECO stage's leaf splits cannot remove it.

The ECO stage therefore balances the gated subtrees again on the extraction, before its leaf splits count. A clock gate whose latest register lies more than 35 ps after the mean takes its clock from the input net of the buffer that drives it, one level up the tree, if that brings its registers' worst offset from the mean down and its enable and scan-enable setup slack stays at least 50 ps after the shift. A buffer left without load is removed. A late leaf with only one register cannot be split, so its buffer is removed and the register joins the parent net. On base-15's extraction the first rule moved 16 gates (all eight read-port gates, the crossbar and select gates of engine 0's port, and six slot-map gates), and the second freed three skid registers of engine 1, the worst at +98.7 ps. The changed clock nets are estimated, not extracted, until the new route, so the stage's own window after the change (-56.7/+40.7 ps on the estimate) is not the routed figure. Routed (base-17), the window was -54.9/+55.4 ps at SS: the late side came in, the spread inside single read-port groups stayed, and two groups landed 18 ps earlier than expected because their new parent net lost a detour in the new route. The moves also shift the mean that the port budgets count from, so the stage reads the SDC again before its repair, and it keeps 12 ps of hold margin at the endpoints under a moved gate, which is what a scan link between two moved groups lost from the estimate to the extraction on base-17.

A late leaf whose buffer's input slews slowly owes its lateness to the net above it, and splitting it only loads that net further. On reduced-19's route the tree had left four branch buffers of the ungated registers 51 to 64 um from the centre of their loads: two stood by their parent at x = 63 and 72 um while all their leaf buffers sat at the west edge, so their nets reached seven and eight leaf buffers at up to 162 and 273 ps of slew at SS, and those registers came 47 to 91 ps after the mean. Where a late leaf's input slews at more than 100 ps at SS and the buffer that drives it stands more than 25 um from the centre of its loads, the ECO stage moves that buffer, with any dummy load of the tree beside it, to that centre, so that its parent net crosses the distance with one load at its end; its leaves are not split, and its registers keep the 12 ps hold margin of moved gates. A late leaf of several registers whose buffer's input itself arrives less than 15 ps (a leaf stage) before the 35 ps limit is not split either.

Resets
------

Each reset is sampled by a two-flop synchronizer in its own domain and used as a synchronous reset, because ASAP7 scan flip-flops have no asynchronous reset. In test mode the synchronizer is bypassed and the tester drives reset from the pin. The behaviour of each reset alone, and their minimum lengths, are given in the interface specification (Resets).

Test
----

Full scan: every flip-flop but the synchronizers' first stages is a scan flip-flop. Synthesis maps flip-flops to DFFHQN, and a script on the database swaps them to SDFH and stitches 16 chains by location. The reduced revision keeps these chains and their list, since it is built from the base's stitched netlist. A chain stays within one clock domain, so no lockup latch is needed. The flow runs one SDC with ``scan_en`` and ``test_mode`` free, so that shift paths get hold repair. Sign-off's ``func`` and ``shift`` modes hold both at 0 and at 1, and in ``shift`` both clocks run at 10 ns.

The scan shift simulation (``make scan-shift``) runs the netlist with the platform's cell models in Icarus, shifts a seeded pattern 100 cycles beyond the longest chain through all 16 chains at 10 ns, and fails on any wrong or unknown bit at ``scan_out``. Every SDFH stage inverts, so a chain of odd length returns its pattern inverted, and this parity is checked against the netlist before the run.

The design is flat, so the flat timing across a hierarchy that a partitioned design needs does not apply.

RTL freeze
----------

The RTL was frozen at commit 9ac6792 (the lock table's early clock-gate enables), and the outline with it: a core of 242.352 x 120.960 um. Since then three changes have been made. At commit ce04f69, with sign-off's setup report of run base-07 as its reason, a header taken straight from the clause interface no longer loads the window sizes, which keeps the clause interface off the size registers (runs/rtl-size-load.rst). The second, with the global-route report of run base-12 as its reason, takes the clause handshake off the enable of the search register's clock gate (runs/rtl-gate-enables.rst). The third, at commit 700d7dc, with the failing testbench cases of review findings A1 and A2 as its reason, changes the allocator as the Lock table section gives it (runs/rtl-allocator.rst). Both revisions are laid out again from synthesis of the third change, in the frozen outline. Any further RTL change needs a reason from a report, a review finding or a failing test, and the run record that follows it names that reason.

Floorplan
---------

The core is sized from the scan-inserted netlist, with ABC's buffers removed: 8,089 um2 of standard cells and 4,494 um2 of macros at 43% starting utilization give a core of 242.352 x 120.960 um (56 steps of 2.16 um, the common multiple of the 0.27 um row and the 0.048 um M4 pitch), about 2:1 with the long side east-west, and a start of 42.92% (run base-07). The south strip of the reduced revision is the smallest whole number of steps that reaches 48%: 6 steps (12.96 um) give 48.08%.

- Each engine owns one half of the die. Its copy is one row of four bank pairs whose tops lie 13 steps (28.08 um) below the north core edge. The band above holds the read-port registers, the bank-to-port multiplexers, the crossbar, and the slot and operand registers.
- The two macros of a pair face each other across a 12.8 um channel (R180 on the left, MX on the right), so read data leaves at the top of the channel towards the crossbar and the write pins lie lower, towards the refill stage. Neighbouring pairs stand back to back, 0.872 um apart.
- The front ends sit at the west edge next to the sequencer pins; the lock table, the refill unit and the AXI side fill the south part, and the fabric domain stays at the south centre beside the AXI pins.
- West pins start just under the macro rows and run down to 20.9 um above the die's south edge. The strip's top lies 14.0 um above that edge (the 1.08 um core margin and 12.96 um), so the lowest west pin clears it by 6.9 um and the reduced revision keeps every north and west pin and the macro rows where they are, counted from the north-west corner. West pins lie on M4 and north and south pins on M5, whose pitches divide the 2.16 um step and the 0.432 um column, so no pin falls off its track in either revision.
- Every signal port has a buffer of its own, placed at its pin after global placement, so the long net inside the block is driven by that buffer and not by the BUFx2 that the SDC assumes outside it. Global placement pulls these buffers towards their loads: in run base-12, 269 of the 642 cells on input port nets lay more than 20 um from their pins, and ``seq1_clause_data[0]`` reached its buffer through 57 um and 24.4 fF of wire, 68.6 ps at SS, on a path into a clock-gate enable that missed setup by 20.4 ps at global route.
- The grid has M1/M2 rails, M5/M6 straps with four VDD and four VSS M5 straps over each macro, and M8/M9 straps that carry the supply pins. Signals route on M2 to M7. M1 carries only the cells' own pins, so the router starts on M2.

Band above the macros
~~~~~~~~~~~~~~~~~~~~~

The band height is set by the crossbars' east-west wiring, not by the area of the cells in it. Per engine, each of the 512 channel bits (four read ports of 128 bits) reaches all 15 slot multiplexers, which are spread along the engine's 121 um half. About 512 nets per engine therefore cross the half from end to end whatever the band's height, so their share of the band's tracks falls as the band grows.

We measured run base-07, whose band was 10 steps (21.6 um), on its placed database and its routed DEF:

.. list-table::
   :header-rows: 1

   * - figure
     - band
     - south of the macros
   * - standard cells
     - 2,217 um2 at 42% of the band's area
     - 5,700 um2 at 36%
   * - signal pins per um2
     - 10.8 (busiest rows)
     - 9.2
   * - routed M4 length, share of the tracks
     - 51 to 57% (50.7% on average over the band)
     - 18 to 31%
   * - routed M2 and M3 length, share of the tracks
     - 33% and 47%
     - 19% and 28%
   * - routed M6 length, share of the tracks
     - 33% on average
     - 1 to 10% (up to 38% next to the row)
   * - router markers after two passes, per 2.16 um row
     - 300 to 537
     - 20 to 100

Cell density in the band was only a little above the core's (9,653 um2 of placed cells over the 24,821 um2 that the macros leave, 39%), but the markers followed the wiring. They stayed near the south's level where the routed wires filled up to about 40% of the M4 tracks and climbed steeply above that, at the mouths of the pair channels as well as in the band. The band's east-west demand was 10 steps at 50.7%, so holding it to 40% on average takes 10 x 50.7 / 40 = 12.7 steps, and holding its busiest row (57%) to 40% would take 14.3 steps. We use 13 steps (28.08 um) and check the busiest rows at global route, because every step added to the band comes out of the reduced revision's south part. At this height the band's cells fill 33% of it, which leaves room for the bank-to-port multiplexers beside the read-port registers. These multiplexers gather each port's 128 bits from four pairs spread over the half, so they belong above the row, where the four channels' read data meet, rather than in any one pair channel. The pair channels keep only the first buffers on the read data and hold buffers.

Placed and globally routed at 13 steps (runs base-08a to base-08d), the busiest rows above the row were as crowded as at 10 steps: the placer keeps the read-port registers, the multiplexers and the crossbar within about 17 um of the macro tops, where their wiring is shortest, and the extra steps went to the slot and operand registers above them. The band's height alone therefore does not lower the busiest rows' share; the padding and the global-route capacities below did. The router's first pass in run base-09 left 26% fewer markers than base-07's, and in run base-10 the router, running to its own end, reached no marker after seven passes (25,023, 3,352, 2,228, 45, 4, 4, 0) in 2 h 12 min on eight threads. A lower local density in those rows stays the lever if a later change makes the band harder to route.

The macro row moves 3 steps south, so the part south of the row (below its halo) shrinks from 64.7 um to 58.2 um in the base revision and to 45.2 um in the reduced one. Its 5,700 um2 of logic then fills 40% of it in the base revision and 52% in the reduced one, which is the densest part of that revision and is what its placement density is set for. The west pins move south with the row and still end 6.9 um above the strip. Both revisions keep the row 13 steps below the north edge, so every north and west pin and every macro keeps its place counted from the north-west corner.

Global routing in base-07 saw no overflow in the band at the platform's flat layer adjustment of 0.25, while the router met 32,833 markers in its first pass. The flow's global route therefore gives M2, M3 and M4 only the share of their tracks (50%, 55% and 55%) that the router could use in base-07 before its markers piled up. Global routing then moves east-west wires to M6 and north-south ones to M5 and M7, and its congestion map shows the crowd where the router would meet it. The base keeps back a quarter of M5 to M7. The reduced revision, with the same band over less core, overflowed at that share on M4 to M6 near the macro tops (29 in runs reduced-05 and reduced-06) while M7 carried 16% of its tracks, so it keeps back 0.15 of them and then routes with no overflow. With BUFx2 as the only hold buffer, the west inputs' hold buffers beside their port buffers left gcells at the west edge one to five tracks over these reduced capacities after the global-route repair (42 in base-13, 91 in reduced-11). With the delay cells (Clock tree) none was left in base-15 and one in reduced-12. The incremental routes still allow congestion, which is inside the layers' tracks, and leave such gcells to the detailed router, and the stage fails above 100 of them.
