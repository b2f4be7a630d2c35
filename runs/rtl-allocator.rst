RTL change after freeze: the allocator's turns and the hold-off of a starved miss
================================================================================

Reason
------

Two testbench cases, worked cycle by cycle against the specification (Lock table) and the interface specification (Meetings on one resource), failed on the lock table of commit 277758f. Both are now the two cases of ``test=fairness`` (review findings A1 and A2)::

   BENCH FAIL alternation: round 0 burst 1 was window 101 (araddr 000c80ca00, arid 1), expected window 104 (araddr 000c80d000, arid 1); windows in order: 100 101 102 103 104 105 106 107
   BENCH FAIL starvation: window (0,40) at 001e005000 of engine 0's clause taken at edge 455 not requested within 1000 cycles, engine 1 still sending

In the first, the fill request register loads a fetch's burst address in the following cycle and has no room then. A miss granted in that cycle could not allocate, but the grant still turned the round robin, so engine 1's turn always fell in the blocked cycle. In the second, engine 1's six clause slots hold up to 24 locks against 16 entries, and each entry released by one of its clauses is locked again by a later one at its lookup. A victim must be unlocked, so engine 0's miss never found one while engine 1 kept sending.

Change
------

Commit 700d7dc changes ``kc_lock_table`` only:

* A miss asks the arbiter only in a cycle in which it can allocate, that is, a victim exists and, for a window that has to be fetched, the fill request register has room. Every grant then allocates, and the pointer turns only in cycles in which both engines could use the grant. The idle cycle after a fetch is kept, so fetching misses allocate at most one every second cycle, shared by the engines.
* A register per engine records that its miss asked and found no victim. In the next cycle the other engine's hits take no lock and stay in victim choice. The locked clauses of both engines run and release, and since the two search ports hold at most six locks, an entry becomes allocatable.

The arbiter's request now depends on ``victim_found``, which comes from the search ports through victim choice, so the grant and everything it gates (the packet grant, the lock bits and the descriptor writes) sit behind one more OR over the entries.

Checks
------

* Bench (sign-off lock, design and bench, commit 534072f): 16 of 16 runs pass, 8.000 reads per clock at 6 cycles. ``test=fabric_reset +seed=78`` first failed on a window requested again after its last beat was taken at the second edge of a fabric reset. The interface allows that request, and the bench was corrected (commit f12b2a7).
* ``scripts/gate_enable_equiv.sh`` with commit 700d7dc as its own reference: with ``scan_en`` low the lock table is equivalent, register by register, to the same RTL with every gate opened only on its exact write (2,940 points proven, 0 unproven, 409 s).
* Mutants (sign-off's mutants group on commit f12b2a7, before ``test=fairness`` was added): 2 of 2 items pass, with the survivors 11, 90 and 96 of before, 92, which the bench's corrected reading of the second edge no longer catches, and 110, which takes the both-ask condition off the pointer's turn. With ``test=fairness`` (CI's run of ``.ci/run`` on commit 47c8e1f, which passed in 19 min) mutant 110 is caught by that run, and 11, 90, 92 and 96 survive.
* Layout: run base-18 is ``make signoff`` from synthesis of commit f12b2a7 (see runs/runs.csv). The tree stage's setup repair started at -105.2 ps on 1,504 endpoints, led by the lock bits and the descriptor sizes behind the grant, and ended at +5.8 ps.
