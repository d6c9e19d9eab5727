Top floorplan and placement
===========================

Commit ``1306414``. We tried the L first on a small design: the router takes
a six-vertex die in ``initialize_floorplan``, builds rows only inside the L,
leaves the notch edges out of automatic pin placement and stops the power
grid at the L, and sign-off's early run passed its placement and tap checks
on the L-shaped DEF. The top is therefore drawn as the polygon itself, with
no blocked rectangle. Its sizes are derived from the partition abstract:
box 224.15 x 219.78 um, notch 109.08 x 112.86 um (24.99% of the box).

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - channels
     - 6.16 um between the partitions of an arm, 9.99 and 9.77 um along the notch
   * - corner utilization
     - 12.1% (1,423 um2 of cells in 11,742 um2 beside the SRAMs)
   * - cells
     - 8,620 from synthesis, about 12,200 placed
   * - setup at SS, ideal clocks
     - WNS +13.3 ps, TNS 0
   * - gather loop
     - 98 to 312 ps of slack; ``u_bank1`` +164 ps

Timing-driven placement stays on: without it the same netlist reached
-287 ps. The ``flush_port_*`` flops needed a placement region at the end of
the bottom arm, since the placer alone left them next to their source. At
its default 10 um the macro halo closed the flush stage's channel, so it is
3.24 by 2 um. With a 2 um gap between the partitions' outer edges and the
die edge the writeback port buffers landed far away and those paths failed
by 154 ps, so the gap is 6 um of rows.
