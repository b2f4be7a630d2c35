Trial synthesis and the size of the lock table
==============================================

``LOCK_ENTRIES`` may be 16 to 64, and the block should come nearest 50,000 cells. We synthesized the whole RTL with the project's flow settings (ORFS synthesis, slow corner, LVT and SLVT, DFFHQN flip-flops, no scan yet) at each size and counted the cells of the mapped netlist, ABC's buffers included.

.. list-table::
   :header-rows: 1

   * - ``LOCK_ENTRIES``
     - cells
     - flip-flops
     - cell area (um2, macros excluded)
     - RTL
   * - 16
     - 49,814
     - 9,501
     - 11,381
     - commit fbb111f with the lock table as first written
   * - 16
     - 50,557
     - 9,512
     - 11,488
     - commit 1206dc1 (the trial run of the flow)
   * - 16
     - 54,751
     - 10,351
     - 12,016
     - commit 235e760, six clause slots per engine (51,658 cells and 9,569 flip-flops at 09ca167 with three)
   * - 32
     - 66,347
     - 11,568
     - 13,459
     - commit fbb111f with the lock table as first written
   * - 64
     - 98,801
     - 17,352
     - 18,068
     - commit 1206dc1, with the synthesis front end's unroll limit raised to 20,000

The cells that grow with the table are the victim age matrix (E squared bits), the per-entry burst addresses of the refill unit, the tags and lock bits, the search comparators and the slot maps. At 32 entries the block is a third over the estimate; at 16 it is within 1.2% of it. We therefore set ``LOCK_ENTRIES`` to 16: a window is 32 constants (512 bytes, a 16-beat burst), and each engine has three clause slots.

Three clause slots still let the other clauses hold every entry (2 engines x 3 clauses x 4 windows = 24, more than 16), so the full-table wait stays reachable.

At 64 entries the synthesis front end (slang) stops at its default unroll limit of 4,000 on the 64 x 64 victim age matrix; the count above was taken with ``SYNTH_SLANG_ARGS=--unroll-limit=20000``. The built size does not need it.
