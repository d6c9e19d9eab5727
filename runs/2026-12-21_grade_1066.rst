The 1,066.7 MHz speed grade
===========================

The grade runs the core clock at 0.9375 ns, 129 ps shorter than the
937.5 MHz grade's 1.0667 ns, with the same RTL, outline, pins, port budgets
and limits. ``make ... GRADE=1066`` builds it in folders of its own from
the same sources; the SDCs take the period from the grade, and the
partition's output budgets that follow the period are formulas (window
outputs 786 ps, other outputs toward the top 606 ps, scan out at speed
137 ps). All runs used 4 threads.

Placed trial
------------

Both levels were first taken to placement at 0.9375 ns at ``039ac65``
(the partition through routing, since the top reads its abstract). The
partition's placement report reads +30.4 ps at SS, and its worst paths are
all of one class, the window outputs of the gather loop (``window_exception``
and ``window_base``), which keep 120 ps from clock to pin at either grade.
The top's placement report times ideal clocks against the partition views'
internal latency (177 ps at SS) and reads -369.6 ps. Its failing paths fall
in two classes:

.. list-table::
   :header-rows: 1

   * - class
     - worst at placement
     - fix planned
     - after routing (layout G)
   * - writeback inputs of cluster 2 to ``u_bank2``, across the arm
       (input budget 530 ps and about 590 ps of buffered route)
     - -369.6 ps, 6 paths under -140 ps
     - none: the tree balances the top's registers against the views'
       latency, which the ideal clocks of placement leave out; read again
       after the tree
     - +23.1 ps (the worst path of the top)
   * - ``scan_out`` of ``u_bank3`` to the top at speed (budget 137 ps)
     - -147.8 ps
     - none, as above
     - not among the 12 worst
   * - gather loop, window of ``u_bank1`` and ``u_bank2`` to the retire
       decision
     - +12.7 and +38.0 ps
     - none
     - +82.9 and +82.4 ps

No path of the retire pointer's fan-out, of the SRAM reads through the BIST
multiplexers or of the top's other ports failed, so no threshold voltage,
sizing or RTL change was planned, and the levels were routed as they stood.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - partition setup / hold (sign-off)
     - top setup / hold (flow report)
     - top IR drop, VDD
   * - G0
     - the 937.5 MHz flow at 0.9375 ns, ``039ac65`` without the top's
       partition hold budgets
     - +33.1 / +10.0 ps
     - +66.1 / +23.4 ps (sign-off +76.6 / +9.7 ps)
     - 1.88%, over the 1.8% share
   * - G
     - the top's hold budgets toward the partition pins and the grade's
       grid (M7 pairs every 2.7 um, M8 and M9 at 2 um), ``963ac83``
     - the same partition
     - +23.1 / +37.9 ps (sign-off +23.2 / +10.2 ps)
     - 1.57%

On layout G0 the top's whole sign-off passed every check but ``ir``, the
partition level's record (its report was older than the SRAM model), and
the record of the new level. Its drop, 13.1 mV at ``u_bank1``, lies at the
east end of the bottom arm, where every point over x = 180 um reads 10 to
13 mV: the last column of VDD bumps stands at x = 175 um, 49 um from the
die's edge, while VSS has a column at 200 um. The 14% more current of the
grade took the 937.5 MHz grid's 1.66% to 1.88%.

The grid was changed after reading that map. Variants were tried on
layout G0's database with the grid rebuilt on it and sign-off's own drop
analysis (same currents and feed points, about 20 s each):

.. list-table::
   :header-rows: 1

   * - variant
     - VDD drop
   * - grid of layout G0, rebuilt
     - 1.88%
   * - M8 and M9 straps at 2.0 um instead of 1.9 (the rules' widest)
     - 1.82%
   * - M7 pairs every 2.7 um instead of 5.4
     - 1.62%
   * - a second M7 pair over the partitions only
     - 1.82%
   * - M7 straps 0.8 um wide at 5.4 um
     - 1.84%
   * - M7 pairs every 2.7 um and M8 and M9 at 2.0 um
     - 1.56%

The dense M7 is what counts, and mostly outside the partitions, where it
feeds the top's own cells and the channels. M7 carried 2.1% of its routing
resources in signals on layout G0, so halving its free tracks costs the
top little: on layout G M7 keeps 401,225 of its 647,327 resources and
carries 1.1% of them, global routing ends with one congested edge on a
lower layer (layout F of the 937.5 MHz grade ends with two), and detailed
routing leaves no violation.
The last variant went into the grade's grid; the 937.5 MHz grade keeps its
own. Sign-off then read 1.57% on VDD and 1.43% on VSS on layout G.

On layout G the partition hold budgets added 802 hold buffers in the
global-route repair and moved the top's worst path from the free-list
outputs (+66.1 ps) to the writeback inputs of ``u_bank2`` (+23.1 ps),
which now carry hold buffers toward their partition pins.

Sign-off of the grade
---------------------

Whole sign-off of layout G from the working tree at ``963ac83`` with
``--record`` (the rows of ``rob_bank_1066`` and ``moorea_rob_1066`` in
``runs/signoff.csv``):

.. list-table::
   :header-rows: 1

   * - figure
     - ``rob_bank_1066``
     - ``moorea_rob_1066``
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - setup at SS
     - +33.1 ps
     - +23.2 ps
   * - hold at FF
     - +10.0 ps
     - +10.2 ps
   * - static IR drop
     - 0.46%
     - 1.57% (VDD), 1.43% (VSS); 2.04% together
   * - power at the workload
     - 15.5 mW
     - 77.6 mW with the partitions
   * - SLVT share (own check)
     - 1.6% of 12,611 cells
     - 3.0% of 17,278 cells; 1.9% over the block
   * - SRAM power in the drop analysis (own check)
     - 5.62 mW each at least
     - 3.54 mW at least (3.41 mW floor)

Flat timing of both levels at the grade passes in every mode: setup
+23.4 ps at SS, hold +10.1 ps at FF, the gather loop +85.3 ps from
``u_bank1`` and +84.5 ps from ``u_bank2``, and every partition hold
budget met (the feed-through inputs by 13.3 ps, the acknowledge by
18.6 ps). The timed simulations pass as well: scan shift at SS and FF on
every chain, and the TAP bench at the grade's period at SS and FF.

Flat timing in each mode (``make flat-timing``, both final netlists with
their parasitics, in the clean run of ``make signoff GRADE=1066`` at
``d0326b2``, and of ``make signoff`` for the 937.5 MHz grade), worst slack
in ps:

.. list-table::
   :header-rows: 1

   * - mode
     - setup at SS, 1,066.7 MHz
     - hold at FF, 1,066.7 MHz
     - setup at SS, 937.5 MHz
     - hold at FF, 937.5 MHz
   * - ``func``
     - +23.4
     - +10.1
     - +36.4
     - +11.1
   * - ``shift`` (10 ns)
     - +4,501.3
     - +10.1
     - +4,453.5
     - +11.1
   * - ``capture``
     - +23.4
     - +10.1
     - +36.4
     - +11.1
   * - ``mbist``
     - +23.4
     - +10.1
     - +36.4
     - +11.1

``make handoff GRADE=1066`` built the grade's views under
``build/handoff_1066/`` from the same targets as at 937.5 MHz, and
``make handoff-readback GRADE=1066`` read back 18 of 18.

Power at the workload, from the same runs at both grades:

.. list-table::
   :header-rows: 1

   * - level
     - 937.5 MHz (layout F)
     - 1,066.7 MHz (layout G)
   * - ``rob_bank``
     - 13.6 mW
     - 15.5 mW
   * - ``moorea_rob`` with the partitions
     - 68.3 mW
     - 77.6 mW

The partition's routed utilization is 58.4% at the grade against the 52%
target, as at 937.5 MHz, and stays in ``signoff/pending``.
