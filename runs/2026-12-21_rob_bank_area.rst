Partition area at its utilization target
========================================

The routed partition held 58.4% of its core at both grades (layouts F and
G) against the 52% target within 3 points, so at most 55.0% with the same
outline, pins and floorplan slot. We counted its cells by kind on the final
DEFs (instance names of each repair step, areas from the kit's LEF); the
table under Result gives them beside the new layouts.

Reading what each hold buffer served (the cell ahead of its chain and the
pin at its end) split the 1,472 of layout F into 886 behind the dispatch and
writeback inputs, about 520 ahead of the SRAMs' write data pins, about 200
on scan hops and a few elsewhere. Two clock arrivals explained most of it.
The registers that capture the feed-through inputs sit behind clock gates
whose branch takes one stage more than the rest, so they were clocked
19.4 ps after the mean arrival at FF (141.1 against 121.7 ps). Each SRAM
clock gate hung where the post hook had put it, with a buffer after it, so
the SRAM clocks came 40 ps after the registers that write them (163.7 ps),
against the SRAM's 50 ps hold. The three means of the review were each
tried at the clock tree (hold buffers there) and carried to the final
report where they looked worth it. All runs started from the partition of
``0127a33`` with 4 threads, each in a build of its own; none is kept.

The clock at the capture registers
----------------------------------

Hanging the gates of the capture registers one or two levels up the tree
(B1, B2) left 1,081 and 1,099 hold buffers after the tree (1,288 before),
but the gates loaded the upper nets, which slowed the window registers'
branch, and the window outputs missed setup by 9.1 and 16.0 ps. B2 moved
the hold buffers downstream, since the capture registers now launched early
into the exception candidate registers (510 buffers at
``u_exception.candidate_address``). Neither was kept.

The SRAM clocks were mended in three steps. Leaving the SRAM clock pins on
the tree (S1), whose builder balances a gate's branch against the rest, took
the hold buffers after the tree from 1,288 to 1,097 and setup from 8.9 to
20.2 ps. The SRAM clocks still came about 20 ps after the write data
registers, so each SRAM gate then moves one level up (D1, with the budgets
of the next section), which left 165 hold buffers after the tree, all on
scan hops but two. A tree without BUFx4 (E1) cut the derates on the
branches that two registers don't share and took the final hold buffers
from 425 to 286 (55.9% routed, against 56.1% for D1). A tighter skew limit
(8 ps, S2) changed nothing, since the tree's own skew was 5.7 ps and the
spread is the derates'. Larger clusters (32 within 15 um, E2) routed at
56.2%.

Hold padding at the top
-----------------------

Raising the feed-through inputs' budget from 0 to 30 ps (A1) took the hold
buffers after the tree from 1,288 to 575. On S1's tree, budgets of 20, 30
and 40 ps left 700, 457 and 313. To see what the top would pay, the top was
built from RTL around the 40 ps partition (G2 below, run T40). Its tree
stage, holding the partition pins to 50 ps, put in 2,778 hold buffers (197
on layout F), along the writeback edges, the notch edge and the band above
the corner (``moorea_rob_hold_budget40.png``, every hold buffer of the top
after its tree in red). Global routing then failed: 864 nets had to cross
the edge of the region around ``u_bank3`` where the router counts 1,038
tracks. The feed-through budget stays 0, and the top was left as it is.

Repair and synthesis
--------------------

``repair_timing -recover_power 100`` after the tree took 3.5 um2 (0.09
points). Placement without its timing-driven repair (P0) dropped the
placement's setup buffers (about 400) but needed 193 slew buffers (26.8 um2) and more
hold buffers. Synthesis with ``-goal area`` came out at 1,895.4 um2 against
1,894.8. None of these was kept.

The platform keeps its thin cells (``*xp*``) out, to ease congestion. Given
them, synthesis took the partition from 1,894.8 to 1,732.2 um2 with its
SRAMs (the floorplanned share from 52.1% to 47.8%), with the slowest path
62.9 ps short by its own estimate at SS. Layout met it again. With the
clock of E1:

.. list-table::
   :header-rows: 1

   * - run
     - feed-through budget
     - routed
     - setup SS, hold FF (flow)
     - hold buffers
     - router violations
   * - G2, 937.5 MHz
     - 40 ps
     - 52.6%
     - +24.9, +9.8 ps
     - 563
     - 0
   * - X0, 937.5 MHz
     - 0
     - 53.4%
     - +24.6, +9.5 ps
     - 899
     - 0
   * - X0g, 1,066.7 MHz
     - 0
     - 52.8%
     - +14.7, +9.8 ps
     - 667
     - 0

Result
------

The partition now takes the thin cells in synthesis and layout, keeps its
SRAM clock pins on the tree with each SRAM gate one level up, removes a leaf
buffer that this leaves without a sink, and builds its tree of BUFx8 and
BUFx12f. The feed-through budget stays 0, so the top's contract and port
budgets are unchanged. The core stays at the outline frozen with the RTL
(44.388 x 88.830 um), which the floorplan script now writes as it is, and
the floorplan check holds the core to it and the placed and routed
partition to 52% within 3 points. The new layouts are H (937.5 MHz) and I
(1,066.7 MHz), from ``make final-moorea_rob`` at ``d3e4166`` and, with the
top's scan plan mended, ``make final-moorea_rob GRADE=1066`` at ``cf5302c``.
The clean runs of the release rebuilt them.

.. list-table:: Routed partition by kind of cell (count, um2; the core is 3,943 um2)
   :header-rows: 1

   * - cells
     - F (937.5 MHz)
     - H (937.5 MHz)
     - G (1,066.7 MHz)
     - I (1,066.7 MHz)
   * - netlist cells as sized, lockup latches and SRAMs
     - 2,064.6
     - 1,900.2
     - 2,061.8
     - 1,903.7
   * - hold buffers
     - 1,472, 128.8
     - 887, 63.2
     - 1,448, 128.8
     - 663, 49.8
   * - setup and slew repair
     - 438, 35.6
     - 940, 68.0
     - 453, 39.6
     - 855, 64.6
   * - port buffers, scan ports included
     - 566, 45.7
     - 566, 38.0
     - 566, 43.0
     - 566, 36.4
   * - clock tree
     - 163, 27.0
     - 159, 32.7
     - 220, 29.9
     - 159, 30.3
   * - routed utilization (own check)
     - 58.4%
     - 53.3%
     - 58.4%
     - 52.9%

Sign-off of the partition on the new layouts (whole runs with ``--record``):

.. list-table::
   :header-rows: 1

   * - figure
     - F
     - H
     - G
     - I
   * - setup at SS, hold at FF
     - +43.5, +10.3 ps
     - +41.0, +10.4 ps
     - +33.1, +10.0 ps
     - +48.0, +9.8 ps
   * - power at the workload, TT
     - 13.64 mW
     - 13.48 mW
     - 15.50 mW
     - 15.19 mW
   * - synthesized cells
     - 9,854
     - 9,401
     - 9,803
     - 9,437

The thin cells are slower, so setup repair put in twice the buffers, half
of them the kit's smallest delay cell, and the input port buffers are that
cell too. Hold buffers went down by 40 to 54% and are mostly delay cells
now. The partition's timing view changed with the tree: its clock tree
paths now run from 97 to 133 ps at FF (113 to 165 on layout F) around a mean
register arrival of 117.6 ps (120.3), and the top's tree balances the
partitions by those paths. The top's hold repair pads the feed-through pins
by what the new views ask, and its count of hold buffers moves from layout
to layout. On H and I the top holds 940 and 1,156 hold buffers (1,523 and
1,290 on F and G) and 16,709 and 16,977 cells (17,063 and 17,278). An
earlier build of the same partitions, before the scan plan and the dead
clock leaves were mended, gave the top 2,987 and 2,398 hold buffers, most of
the extra ones at the writeback pins. The top's worst setup at 1,066.7 MHz
did not get longer (+46.5 ps against +23.2 ps on G).
Flat timing shows the feed-through inputs arriving at least 8.4 ps
(937.5 MHz) and 4.6 ps (1,066.7 MHz) after the partition's mean register
clock, against their budget of 0.
