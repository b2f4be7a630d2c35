Lompoc-KC interface
===================

Lompoc-KC holds the vec4 constants that the two SIMD engines of a shader core read. Each engine's sequencer sends clause headers and bundles on the west edge, the operands leave on the north edge, and missing windows are fetched from L2 over an AXI4 read port on the south edge. This note gives everything that can be seen at the ports, in enough detail to verify the block from it. Sizes are given for ``LOCK_ENTRIES`` = 16, the built value; the formulas give the other sizes.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - name
     - value at 16 entries
     - rule
   * - ``LOCK_ENTRIES`` (E)
     - 16
     - lock-table entries, 16 to 64
   * - constants held
     - 512
     - per copy, fixed
   * - window
     - 32 constants, 512 bytes
     - 512 / E constants
   * - offset field
     - 5 bits
     - log2(512 / E)
   * - beats per window
     - 16
     - 256-bit beats, two constants each
   * - clause slots per engine
     - 6
     - the larger of 6 and E / 8 + 1
   * - buffers
     - 16
     - descriptors 0 to 15
   * - window index
     - 12 bits
     - up to 4096 windows in a buffer

A constant is 128 bits. Its channel c (x, y, z, w for c = 0 to 3) is bits ``32c+31:32c``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - 1.0 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core domain reset, active low
   * - ``fabric_clk``
     - in
     - 1
     -
     - 800 MHz, asynchronous to ``core_clk``
   * - ``fabric_rst_n``
     - in
     - 1
     - async
     - fabric domain reset, active low
   * - ``seqN_clause_valid``
     - in
     - 1
     - core
     - packet offered (N = 0, 1)
   * - ``seqN_clause_ready``
     - out
     - 1
     - core
     - packet taken at this edge if valid
   * - ``seqN_clause_data``
     - in
     - 70
     - core
     - packet
   * - ``seqN_bundle_valid``
     - in
     - 1
     - core
     - bundle offered
   * - ``seqN_bundle_ready``
     - out
     - 1
     - core
     - bundle taken at this edge if valid
   * - ``seqN_bundle_data``
     - in
     - 105
     - core
     - bundle
   * - ``aluN_operand``
     - out
     - 480
     - core
     - 15 operands of 32 bits
   * - ``aluN_operand_valid``
     - out
     - 1
     - core
     - one cycle per bundle
   * - ``axi_arvalid``, ``axi_arready``
     - out, in
     - 1, 1
     - fabric
     - read address handshake
   * - ``axi_araddr``
     - out
     - 40
     - fabric
     - byte address of the window
   * - ``axi_arid``
     - out
     - 4
     - fabric
     - log2(E) bits, the entry being filled
   * - ``axi_arlen``
     - out
     - 8
     - fabric
     - beats minus one, 15
   * - ``axi_rvalid``, ``axi_rready``
     - in, out
     - 1, 1
     - fabric
     - read data handshake
   * - ``axi_rdata``
     - in
     - 256
     - fabric
     - two constants
   * - ``axi_rid``
     - in
     - 4
     - fabric
     - entry of this beat
   * - ``axi_rresp``
     - in
     - 2
     - fabric
     - 0 OKAY, 1 EXOKAY, 2 SLVERR, 3 DECERR; only bit 1 is read, and it marks an error
   * - ``axi_rlast``
     - in
     - 1
     - fabric
     - last beat of the burst
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift; 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - both
     - tester controls resets; 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - both
     - scan chains; ``scan_out`` carries the last flip-flop of each chain and has no meaning in functional mode

Every handshake is the usual valid and ready pair: a transfer happens at a rising edge at which both are high. The block's ready outputs and valid outputs come from registers, and none of them depends on an input in the same cycle. The sequencer and L2 must hold a valid transfer stable until it is taken.

Clause interface
----------------

``seqN_clause_data`` carries one of four packets, selected by bits 1:0.

.. list-table::
   :header-rows: 1

   * - bits 1:0
     - packet
     - fields
   * - 0
     - clause header
     - window k (k = 0 to 3) in bits ``17k+18:17k+2``: valid (``17k+18``), buffer (``17k+17:17k+14``), window index (``17k+13:17k+2``)
   * - 1
     - descriptor write
     - buffer (5:2), base (38:6), size (51:39)
   * - 2
     - invalidate window
     - buffer (5:2), window index (17:6)
   * - 3
     - invalidate buffer
     - buffer (5:2)

Unused bits are ignored.

Descriptors
~~~~~~~~~~~

There are 16 buffer descriptors, shared by both engines and written only by descriptor-write packets.

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - reset
     - meaning
   * - base
     - 33
     - 0
     - start of the buffer, in windows (512 bytes at 16 entries)
   * - size
     - 13
     - 0
     - length of the buffer, in whole windows

Window w of buffer b starts at byte address (base + w) x 512, truncated to 40 bits. Because base counts whole windows, a window never crosses a 4 KB boundary and the first beat is always the window's first two constants. Software pads the last window of a buffer, so a window is either wholly inside its buffer (w < size) or wholly outside it.

Clause headers and lookup
~~~~~~~~~~~~~~~~~~~~~~~~~

A header names up to four windows, each by buffer and window index, in window slots 0 to 3; a bundle selects a window by its slot. A header takes the next clause slot of its engine. Each engine has six clause slots, used in circular order from slot 0 after a core reset: the running clause and five ahead. ``seqN_clause_ready`` is low while all six are taken.

Headers are looked up in order, one at a time per engine. A header taken while no older header of its engine waits is looked up from the cycle after it is taken. Its hits lock in that first cycle and its misses ask the allocator from the second. A header that waited in its slot asks from its first lookup cycle. A window that is already in the table (a hit) is locked for the clause in the cycle in which it is looked up, unless a packet is granted in that cycle or the other engine's miss holds it off (Meetings on one resource), and is then looked up again in the next cycle. A window that is not in the table (a miss) gets an entry from the allocator, is locked for the clause, and is fetched from L2 with one AXI burst. In each cycle the lowest window slot that misses asks. A clause issues when all its windows are locked by it and resident. Its bundles are accepted only after it has issued. A header with no valid window issues at once. Two window slots of one header may name one window; both then use one entry.

The allocator picks, in this order:

1. the lowest-numbered free entry;
2. otherwise the resident entry that is not stale, holds no lock and was released longest ago (entries released in the same cycle count as released in entry-number order, lower first).

If neither exists, every entry is locked, filling or stale, and the clause waits at the lookup until an entry becomes allocatable. The clauses queued behind it wait too.

A window at or beyond its buffer's size (w >= size) is locked without a fetch and reads as zero.

Descriptor writes and invalidations
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These packets take effect in order with the same engine's headers: after every earlier header of that engine has been looked up and locked, and before any later header is looked up. While one waits, ``seqN_clause_ready`` is low. A descriptor write replaces base and size and marks every entry of that buffer stale. An invalidate window marks the entry that holds that window stale; an invalidate buffer marks every entry of the buffer stale.

A stale entry is never hit and never chosen as a victim. A clause that already holds it keeps reading it, and a clause queued with it still issues once it is resident. An entry that is filling when it is marked stale finishes its burst and stays stale. A stale entry becomes free at the edge after which no clause holds it and its burst has ended. The next header that names the window misses and gets a new entry, so it reads the data fetched after the packet.

Bundle interface
----------------

Each bundle carries four reads, an index, 15 operand selects and a last flag.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``9r+8:9r`` (r = 0 to 3)
     - read r: valid (``9r+8``), relative (``9r+7``), window select (``9r+6:9r+5``), offset (``9r+4:9r``)
   * - 43:36
     - index, signed, used by relative reads
   * - ``4j+47:4j+44`` (j = 0 to 14)
     - operand select j, for operand slot s = j / 3, source t = j % 3
   * - 104
     - last bundle of the clause

Read r addresses constant ``offset`` of the window in the clause's window slot ``window select``. A relative read adds the index to the offset. If the sum is below 0 or at or above 32, or the read is not valid, or its window slot is empty, or its window lies beyond its buffer, or its fill ended with an error response, the read gives zero and uses no bank.

Operand select j = ``c`` gives operand j the channel ``c[1:0]`` of read ``c[3:2]``, so ``aluN_operand[32j+31:32j]`` = channel ``c[1:0]`` of the constant read by read port ``c[3:2]``. Any channel can go to any number of operands.

Banks, merging and replay
~~~~~~~~~~~~~~~~~~~~~~~~~

Each engine has its own copy of the 512 constants in four banks. Constant o of the window in entry e has the physical address {e, o}. Its bank is address bits 1:0 and its row bits 8:2, so the four constants of an aligned quad lie in four banks.

A bundle is served in passes, one per cycle. In each pass every bank serves its lowest-numbered pending read and every other pending read with the same address. Reads of one address are therefore merged, and reads of one bank at different rows conflict. A bundle takes as many passes as its worst bank has distinct rows. Each pass after the first is a replay cycle.

Acceptance and latency
~~~~~~~~~~~~~~~~~~~~~~

``seqN_bundle_ready`` is high when the clause of the next bundle has issued, the front end's skid register is empty, and the core domain is not in reset. A bundle that arrives while an earlier one is still replaying waits in the skid register, and ready is low from the following edge up to and including the edge at which it leaves the skid register. The first bundle of a clause is taken after the last bundle of the clause before without a gap if the new clause has issued.

If a bundle is taken at rising edge n, its operands are on ``aluN_operand`` and ``aluN_operand_valid`` is high when the ALU samples at edge n + 6 + R + W, where R is the number of replay cycles of the bundle and W the number of cycles it waited in the skid register behind an earlier bundle. A conflict-free bundle taken into an empty front end therefore gives its operands after exactly 6 cycles. Operands leave in the order the bundles were taken, one bundle for each cycle in which ``aluN_operand_valid`` is high. The ALU must take them by ``aluN_operand_valid``. While it is low, ``aluN_operand`` holds the operands of the last bundle (after power-up or a core reset it is undefined until the first bundle).

With every clause issued and no conflicts, each engine takes one bundle per cycle, which is eight reads per cycle for the block.

Clause end
~~~~~~~~~~

The bundle with the last flag ends its clause. When its last pass has been made, the clause's locks are released and its clause slot becomes free. A later header may then take the slot.

AXI read port
-------------

Each fetch is one burst: ``axi_arlen`` = 15, ``axi_arid`` = the entry, ``axi_araddr`` = the window's byte address, with the AXI4 defaults for the signals that are not ports (32-byte beats, INCR). Once ``axi_arvalid`` is high, address, ID and length are held with ``axi_arvalid`` high until ``axi_arready``, except during a fabric reset. Bursts are requested in allocation order, at most one per entry at a time.

Beat k of a burst carries constants 2k (``axi_rdata[127:0]``) and 2k + 1 (``axi_rdata[255:128]``). Beats of different IDs may interleave in any order, and each entry counts its own beats. A response other than OKAY or EXOKAY on any beat of the burst that completes the window marks the whole window to read as zero. Beats of a burst abandoned by a fabric reset do not count. The entry stays filling until the beat with ``axi_rlast``, whatever the responses, and only then becomes resident. A beat whose ID names an entry that is not filling is dropped.

Meetings on one resource
------------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - both engines miss on one window in one cycle
     - one allocation: the allocator's round robin picks the engine (engine 0 first after a reset, then alternating among the cycles in which both ask); the other engine hits the new entry in the next cycle. One burst is fetched. A miss asks only in a cycle in which it can allocate, that is, an entry is allocatable and, for a window that has to be fetched, the last fetch was not allocated in the cycle before. Misses of both engines that all have to be fetched are therefore allocated one every second cycle, alternating between the engines.
   * - a descriptor write or invalidation from one engine and a lookup from the other in one cycle
     - the packet and the other engine's allocation request share the round robin. In the cycle a packet is granted, no lookup of either engine takes effect, so the packet comes first and the lookup then sees the stale mark. If the allocation is granted, the packet waits a cycle.
   * - descriptor writes or invalidations of both engines in one cycle
     - granted one per cycle by the round robin, engine 0 first after a reset; each takes effect when granted, so of two descriptor writes of one buffer the later one's base and size stay.
   * - invalidation or descriptor write against a filling entry
     - the burst finishes and is written; the entry is stale, so the window is fetched again by the next header that names it. A clause already locked on it reads the fetched data.
   * - invalidation against a locked entry of a queued clause
     - the clause still issues and reads the entry's data; later headers miss.
   * - invalidation against a locked entry of the running clause
     - the running clause reads on unchanged; the entry is freed after release.
   * - two reads of one address in a bundle
     - merged: one bank access, both get the constant, no replay.
   * - reads of one bank at different rows
     - one replay cycle for each extra row; the lowest-numbered read goes first.
   * - beats of different IDs interleaved
     - each is written by its own beat count; order between IDs is free.
   * - every entry locked, filling or stale
     - the next clause that misses waits, and so do the clauses behind it; it proceeds after a release or a fill frees an allocatable entry. In every cycle that follows a cycle in which its miss found no allocatable entry, the other engine's hits take no lock, so that engine's header waits at its search port while its locked clauses run and release.
   * - relative read outside its window
     - zero, no bank, no replay.
   * - a hit by either engine in the same cycle as an allocation (the other engine's, or the same header's own next miss)
     - the hit's entry is never the victim in that cycle, unless the hit takes no lock because the other engine's miss holds it off (row above).
   * - a header that names one window twice, with the other engine's descriptor write or invalidation for that buffer taken between the window's allocation and the header's next lookup
     - the two window slots end in two entries: the first reads the data fetched before the packet, the second the data fetched after it.

Resets
------

Each domain has its own reset. The pin is synchronized in its domain by two flip-flops and acts synchronously. Both clocks must run during either reset. The edge counts of this section hold at the rated clocks (1.0 GHz core, 800 MHz fabric).

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
   * - ``core_rst_n``
     - 32 ``core_clk`` cycles
     - clause queues, lock table, descriptors, front ends and read pipelines, the core side of the refill unit
   * - ``fabric_rst_n``
     - 32 ``fabric_clk`` cycles
     - the AXI side of the refill unit

Every ready and valid output of a domain is low from the second rising edge of its clock after its reset pin falls until the logic leaves reset, so no port takes a transfer while the logic behind it is in reset. A transfer taken at the first or second rising edge after the pin falls is discarded with the rest of the domain's state, except for AXI read beats. An AXI read beat taken at the first edge is already in the response FIFO and the core side takes it as any other beat. One taken at the second edge reaches its window only if the core side pops it before it sees the reset; otherwise its burst is requested again (Fabric reset alone). After the pin rises, the logic leaves reset within three edges and ``seqN_clause_ready`` is high by the fifth rising edge after ``core_rst_n`` rises. The ready outputs rise when the logic can take a transfer, and a transfer offered in the first cycle after the reset ends is taken once ready rises.

The two halves of each clock-domain crossing are never cleared one at a time. The domain entering reset stops its side and tells the other, which stops and acknowledges; only then do both sides clear. This round trip is part of the minimum lengths above.

Core reset alone
~~~~~~~~~~~~~~~~

The core side forgets every clause, lock, descriptor and bundle; operands in flight are not delivered. On the AXI side, a request already shown on the port, or moved there before the fabric side sees the reset (up to three at the rated clocks), stays there until ``axi_arready``, every burst that was requested and has not ended is still received with ``axi_rready`` high and dropped, and no new request is shown until all of them have ended. A refill requested after the reset therefore waits for the old bursts to drain, and an old beat is never written into a new window.

Fabric reset alone
~~~~~~~~~~~~~~~~~~

The bursts in flight are abandoned (L2 is reset with the fabric). The core side keeps its clauses and locks, and requests every window that was filling again, from its first beat, once the fabric side is out of reset. The order of these requests, among themselves and against the fills that were still queued, is free; each window is requested once. Beats that crossed before the core side saw the reset may still be written into their own window, which the repeated burst then writes again before the window becomes resident. A window whose last beat crossed so is complete: it becomes resident and is not requested again. Clauses waiting for those windows issue later than they would have. Bundles of issued clauses are served throughout.

Test mode
---------

With ``test_mode`` high the reset pins act directly, without their synchronizers, so a tester controls reset. With ``scan_en`` high every scan flip-flop shifts from ``scan_in[k]`` to ``scan_out[k]`` along its chain, and the clock gates pass every edge. Both are 0 in functional use.
