First synthesis and the ring depth
==================================

Commits ``eba54b5`` (partition RTL) and ``a69e3bd`` (top RTL), synthesis at SS
with RVT flops and LVT and SLVT allowed, 1,066.7 ps clock.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - logic cells
     - registers
     - clock gates
     - cell area (um2)
     - SLVT
   * - ``rob_bank``
     - 9,856
     - 9,847
     - 1,950
     - 11
     - 1,757 plus 562 of SRAM
     - 0.6%
   * - ``moorea_rob`` (partitions as black boxes)
     - 8,620
     - 8,618
     - 2,248
     - 4
     - 1,799 plus 562 of SRAM
     - 0.5%

The plan expected 22,000 cells a partition and 14,000 for the top. The ring
depth sets the size, but ``DEPTH`` is already at 128, the top of its
range, so it stays there. The planned sizes are corrected in the
specification to the counts above, and nothing is padded. The largest top
units are the exception store (2,792 cells) and the ring (2,110), both
dominated by their 128-entry flop tables.

The locked limits still carry ``cells = 44000`` and ``cells = 28000`` (twice
the first plan). The size check only bounds the netlist from above, so it
passes, but those figures no longer describe the design.
