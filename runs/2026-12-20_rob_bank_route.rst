Partition clock tree and routing
================================

Commit ``22c3373``. Stitching gave eight segments of 243 and 244 flops, each
ending in a lockup latch on ``clk`` and a port buffer; longest hop 17.5 um.

Clock tree
----------

The first tree hung each SRAM clock pin on its ICGx1 directly. The pins saw
a 386 to 420 ps edge and the SRAMs were clocked about 200 ps after the
registers. We now hold the SRAM pins off during the build, put a BUFx12f
beside each pin and move the SRAM's ICG one level up the register tree:
SRAMs at about 300 ps and registers at 250 ps (SS), 31 ps edge. After
repair: setup -9.9 ps, TNS -362 ps, hold +14.7 ps (FF), 59.1% utilization.

The -9.9 ps came from the ``window_*`` outputs, because the scan cells were
still on the don't-use list after the swap, so repair could not size the
window flops. Freeing them from the tree onwards gave +42.0 ps at sign-off.

Routing
-------

.. list-table::
   :header-rows: 1

   * - try
     - result
     - cause
     - fix
   * - 1
     - DRT-0073, 420 pins without access
     - SRAM pins off the M4 tracks
     - SRAMs moved down by up to seven rows until their pins sit on M4 tracks
   * - 2
     - 523 markers (151 M4 shorts, 97 end-of-line) at the SRAM pin edge
     - vias dropped on the 24 nm pins reached the SRAM's own supply bars
     - M3 and M5 blockages along the pin edge while routing, so pins are
       reached on M4 from the left
   * - 3
     - 0 markers; global route 10 edges over the adjusted capacity
     - platform layer adjustment 0.25
     - adjustment 0.10 before global route: 0 overflow on the first pass

Final: setup +42.0 ps (SS), hold +12.6 ps (FF), 13,246 cells (2,988 buffers,
about 2,100 of them hold buffers), 60.3% utilization. Hold repair takes
utilization from 54% to 60%. We first put this down to the scan hops, but
most of the buffers sit behind the input ports (partition utilization record).
