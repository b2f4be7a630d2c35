RTL change after freeze: the window sizes no longer load on a header's arrival
==============================================================================

Reason
------

Sign-off of run base-07 failed setup at SS in func by 20.6 ps on 74 endpoints, all of them a queue's ``window_size_q``, from the ``seqN_clause_data`` pins. The same paths were the worst of run base-08 after the clock tree and its setup repair (placement estimate, SS), with 2.6 ps left after the repair had resized them::

   seq0_clause_data[0] (in)                      input external delay 450.0, at  872.0
   input1430/Y (BUFx2)                                                        954.1
   _50980_ NOR2, _50981_ AND3, _50991_ AND3, _51016_ AO21 (fanout 6)        1099.8
   _89863_ NAND3, _89864_ OR3, _89867_ AND4                                  1184.0
   _90312_/Y (OA22x2, fanout 26)                                             1254.4
   _90400_ NAND2, _90401_ OA21                                               1317.1
   u_lock_table.g_engine[0].u_queue.window_size_q[24]/D      required 1319.8, slack 2.6

The port reaches the size registers through eleven gates: the packet type decode, the header's arrival at the search port, the load decision, and the 26-fanout select of every window's size. A west input with 450 ps of input delay should meet its first register within a few gates, and the extracted wires of base-07 had taken 13.5 ps more from this path than global routing showed.

Change
------

``kc_clause_queue`` loaded the sizes at every search load, also when the header came straight from the clause interface. Such a header is not in a slot yet, so the sizes read at that edge belong to whatever the slot held, and ``size_ready_q`` falls, so they are read again one edge later from the search register (``size_take``). Until then the sizes are not used: a miss asks the allocator only with ``size_ready`` set, and ``window_beyond`` counts only for an allocation. The arrival's load therefore changed nothing that any output shows.

The sizes now load on a search load only when the header comes from a slot, and the size clock gate opens on a queued header, a descriptor write or a pending ``size_take``, not on an arriving one. The clause interface no longer reaches the size registers or their gate.

Checks
------

On the changed RTL, ``make function`` (sign-off's lock, design, bench, mutants and coverage items) passed: bench 15 of 15 items with 8 reads per clock and a latency of 6 cycles, coverage 3 of 3, mutants 2 of 2 with the same three survivors as before (11, 90 and 96, listed in doc/verification.rst). Lint and the four-state simulation pass. Gate-level simulation and equivalence run in the next ``make signoff``.

Synthesis of the changed RTL gave 8,179.9 um2 of cells against 8,089.0 um2, so the core derived from it at 43% would have been 244.080 um wide and the die 30,317 um2, over the outline fixed at RTL freeze (30,200 um2). The flow now keeps the frozen core of 242.352 x 120.960 um (``CORE_OUTLINE_UM``) and fails if a netlist starts more than half a point from 43% in it; the changed netlist starts at 43.24%.
