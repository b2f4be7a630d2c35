RTL change after freeze: the search register's gate leaves out the clause interface
==================================================================================

Reason
------

At the end of run base-12's global-route stage one endpoint missed setup, the enable of engine 1's search-register gate, from a west input. On the stage's database with global-route parasitics, at SS::

   core_clk (in) ... delaybuf_31 ... u_front0.g_map[4].map_q[0]/CLK          463.5   reference register
   seq1_clause_data[0] (in)                    input external delay 450.0   982.1   (24.4 fF, 120 ps slew)
   input1607/Y (BUFx12f), _51715_ OR4, _51727_ OR4, _51728_ NAND2           1236.8
   u_lock_table.g_engine[1].u_queue.u_search_gate.u_icg/ENA                 1239.9
   core_clk ... clkbuf_leaf_39, delaybuf_19 ... u_search_gate.u_icg/CLK     1298.7
   clock uncertainty -30.0, library setup time -54.9                        1213.8   slack -26.1

The port budget counts from the mean register arrival (463.5 ps here), but a clock gate is clocked ahead of its own registers by the gate and the buffers under it, 165 ps for this one, and its setup time is 54.9 ps. An enable that comes from a west input with 450 ps of input delay is left about 300 ps for the buffer, the wire across the block and the decode, and four repair rounds (tree, global route twice, run base-12) did not close it. The header gates of both queues were on the same paths with 11 to 20 ps left; in sign-off of run base-10 they missed by 10.2 ps, and after base-12's tree they started the setup repair at -74.6 ps together with the front end's skid gate.

Change
------

The search register's gate opens on registered state only: a queued header, or clause ready with the accept pointer at the slot that is looked up next. The register is written when a header is there (queued or arriving) and the register is free, exactly as before, and the arriving header now only selects the write at its inputs. The clause interface reaches the register's data inputs, which are clocked with the register and have a setup time of about 30 ps, and no longer its gate.

The first version of the change did the same for every gate behind the clause and bundle interfaces: the six header slots and the packet register of each queue, and the front end's bundle and skid registers. It passed lint, the four-state simulation and sign-off's bench (15 of 15 items, 8 reads per clock, latency 6), but each of those registers then needs a hold multiplexer, and the netlist grew so that it started at 44.46% in the fixed outline::

   [ERROR FLW-0914] the netlist starts at 44.46% in the fixed outline, not within 0.5 of 43%

With the search register alone the netlist starts at 43.09% (8,138.6 um2 of cells). The header gates keep their enables from the clause handshake, with 11 to 20 ps of setup left at global route in base-12, and remain open as a timing risk after routing.

Checks
------

On the kept change lint, the four-state simulation and sign-off's lock, design and bench items passed. Mutants and coverage run in CI. Equivalence to the RTL and gate-level simulation run in the next ``make signoff``. ``scripts/gate_enable_equiv.sh`` was run afterwards with the RTL before the change (20a9381) as reference: with ``scan_en`` low the lock table of the kept change is equivalent, register by register, to the reference with every gate opened only on its exact write::

   Of those cells 2938 are proven and 0 are unproven.
   PASS: proven in 639 s
