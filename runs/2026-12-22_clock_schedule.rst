Clock schedule at the partition boundary
========================================

Release 1.3's tops held 2,622 hold buffers (layout J, 937.5 MHz) and 3,334
(layout K, 1,066.7 MHz), against 940 and 1,156 on layouts H and I. We
counted them by stage and by the group of the pin their chain ends at
(``make hold-buffers``, new with this record), took the hold requirement of
a feed-through input apart term by term, and gave the boundary a stated
clock offset. The release 1.4 layouts are L (937.5 MHz) and M (1,066.7 MHz),
both from commit ``56c5034``.

Where the buffers were
----------------------

New hold buffers at each stage of J and K, by where their chain ends (the
groups that have none are left out):

.. list-table::
   :header-rows: 1

   * - group
     - J: tree, shift, global route
     - J total
     - K: tree, shift, global route
     - K total
   * - partition inputs, feed-through
     - 1,273, 0, 536
     - 1,809
     - 2,511, 0, 17
     - 2,528
   * - partition inputs, other groups
     - 10, 0, 15
     - 25
     - 19, 0, 10
     - 29
   * - partition outputs
     - 0, 0, 18
     - 18
     - 0, 0, 0
     - 0
   * - top registers
     - 155, 505, 50
     - 710
     - 97, 635, 5
     - 737
   * - SRAM pins and other cells
     - 23, 6, 31
     - 60
     - 20, 17, 3
     - 40
   * - all
     - 1,461, 511, 650
     - 2,622
     - 2,647, 652, 35
     - 3,334

Seven in ten sat behind the 1,584 feed-through pins, the dispatch and
writeback inputs that cross the top from its input ports to the partitions
through one port buffer each. The shift session's 500 to 650 buffers are on
the top's own scan paths and were much the same in every build.

The requirement, term by term
-----------------------------

A feed-through input at FF on layout M (``writeback_c1_p2[6]`` into
``u_bank1``, from ``report_checks -path_delay min`` on the final database
with the final SDC):

.. list-table::
   :header-rows: 1

   * - term
     - ps
     - counted in
   * - reference register's clock, R (``u_counters.stall_count[14]``)
     - 175.2
     - the top's port budgets (nearest the mean register arrival)
   * - minimum input delay at the top port
     - 0
     - the top's SDC
   * - input transition, port buffer (BUFx2) and wire, d
     - 12.2
     - the top's layout
   * - top's branch to ``u_bank1/clk`` (early)
     - 55.6
     - the top's tree, with the schedule's buffers on the other branches
   * - partition's mean register arrival behind the pin
     - about 136
     - the partition's view session, at the pin's transition
   * - hold budget of the group
     - 0
     - the partition SDC's ``hold_budgets``
   * - hold uncertainty
     - 10
     - the partition's sign-off; at the top it sits inside the view's check,
       and the stage's minimum delay (26.8 ps here) tops the check up to
       the mean plus the budget, so the uncertainty is not counted twice
   * - repair margin
     - 10
     - each level's hold repair; at the top over the mean plus the budget
   * - slack of the top's check
     - 21.5
     - R + d less the mean register arrival less the budget

So the top's repair asks R + d >= M + budget + 10, where M is the
partitions' mean register arrival. With balanced trees M lies within a few
ps of R, d is 0 to 12 ps, and most feed-through pins need buffers. On J and
K the partitions' registers lay 2 to 6 ps (J) and 15 to 18 ps (K) behind
the top's reference at FF after the clock-tree stage. The tree builder does
not hold that offset: it balances each partition clock pin against the
view's clock-tree delay within its skew limit, and on one build of K it let the
partitions lag by 50 ps at FF and 100 ps at SS, which eased the top's
setup into them.

The schedule and what it costs
------------------------------

The partition SDC now states ``clock_schedule``, 20 ps at FF. The top's
clock-tree stage measures each partition's offset after the tree (the
reference register's midway arrival less the clock pin's midway arrival
less the mean register arrival behind the pin) and puts SLVT buffers in
front of the top's branches, and of the ``hclk`` and ``tck`` trees, until
the mean offset lies within 3 ps of the schedule. The partition's at-speed
maximum input delays rise by 20 ps and its maximum output delays fall by
20 ps. The stage's lines on M::

    clock schedule: fast u_bank0 -49.4 u_bank1 -52.8 u_bank2 -52.9 u_bank3 -49.4
    clock schedule: target 20.0 ps at FF, mean -51.1 ps
    clock schedule: step 1 puts BUFx4_ASAP7_75t_SL in front of 3 top branches, the mean is 57.2 ps from the target
    ...
    clock schedule: step 6 puts BUFx3_ASAP7_75t_SL in front of 3 top branches, the mean is -3.7 ps from the target

(That is the stage of the fourth attempt below; on M itself the tree came
out differently and took three buffers.)

Four attempts led there, each rebuilt from the clock tree to the end at
both grades and counted with ``make hold-buffers`` and flat timing:

.. list-table::
   :header-rows: 1

   * - attempt
     - offset at FF after routing, J-grade / K-grade (ps)
     - hold buffers at partition pins, all
     - flat feed-through over budget
     - flat setup at SS
   * - 1: tree built against a copy of the SS view with its clock-tree
       delay raised, the raise picked from 19 trial trees by their offsets
     - -0.1 to 2.7 / 7.5 to 8.6
     - 376, 1,188 / 320, 1,217
     - 2.0 / 6.2 ps
     - 37.4 / 37.6 ps
   * - 2: as 1, with the extraction rules in every estimate
     - 4.1 to 9.3 / 0.4 to 7.0
     - 1,193, 1,968 / 1,168, 1,956
     - 13.3 / 10.1 ps
     - 46.1 / 27.9 ps
   * - 3: delay buffers on the top's clk branches after the tree (RVT to
       SLVT BUFx2)
     - 23.2 to 27.2 / 15.8 to 24.0
     - 284, 1,085 / 259, 1,026
     - 22.6 / 15.7 ps
     - 38.6 / 16.3 ps, and shift hold -26.8 ps at K
   * - 4: SLVT delay buffers, also on ``hclk`` and ``tck``; the top's
       setup repair margin 20 ps
     - 15.2 to 20.3 / 22.5 to 26.2
     - 112, 844 / 220, 1,076
     - 15.5 / 22.5 ps
     - 42.1 / 42.7 ps

Attempt 1 chose its tree by the placement estimate, which put the top's
clock trunk 14 ps (FF) slower than the extracted tree and the global
route's estimate 26 ps slower, so the partitions lay 8 to 10 ps further
behind after routing than the stage had seen, and the global route's
repair put 193 and 203 buffers on partition outputs that the routed
design did not need (a sampled one had 106 ps of hold slack left with
three of them in place). Loading the platform's extraction rules in every
layout session brought those estimates within 1 ps of extraction
(attempt 2), but the tree's answer to a raised delay stayed erratic: a
raise of 2 ps moved the partitions by anything from -30 to +20 ps, and no
trial reached the schedule. Delay buffers after the tree hit it within 3
ps (attempt 3). They delayed only ``clk``'s top registers, though, and in
shift the tester runs ``clk``, ``hclk`` and ``tck`` in phase, so the TAP's
start request into its ``clk`` synchronizer lost 35 ps of hold; the shift
repair put nine buffers on it, which broke that path's setup in ``func``.
RVT buffers also slowed 2.0 times from FF to SS, so the offset at SS came
to 40 to 60 ps. Attempt 4 delays the other two trees by the same buffers
and uses SLVT ones, which slow least, and its offsets at SS lie within
5 ps of those at FF. Layouts L and M are attempt 4 with the top's spare
sets made of the top's own cells (O in the design review).

Layouts L and M
---------------

Both were taken through sign-off with ``--record`` at all four levels
(SIGNOFF PASS) and through every own check of ``make signoff``. Hold
buffers by stage, and at partition pins by group, in the final DEFs
(``make hold-buffers``):

.. list-table::
   :header-rows: 1

   * - group
     - L: tree, shift, global route
     - L total
     - M: tree, shift, global route
     - M total
   * - partition inputs (all feed-through)
     - 0, 0, 3
     - 3
     - 0, 0, 0
     - 0
   * - partition outputs, free list
     - 0, 0, 19
     - 19
     - 0, 0, 41
     - 41
   * - partition outputs, ``dispatch_ready``
     - 0, 0, 4
     - 4
     - 0, 0, 6
     - 6
   * - partition outputs, exception record and the rest
     - 20, 5, 91
     - 116
     - 29, 16, 75
     - 120
   * - top registers
     - 131, 419, 8
     - 558
     - 134, 499, 5
     - 638
   * - SRAM pins and other cells
     - 18, 2, 17
     - 37
     - 46, 5, 44
     - 95
   * - all
     - 169, 426, 142
     - 737
     - 209, 520, 171
     - 900

That is 142 and 167 at partition pins (300 asked) and 737 and 900 in all
(1,200 asked), against 1,852 and 2,557 at partition pins and 2,622 and 3,334
in all on J and K.

.. list-table::
   :header-rows: 1

   * - figure
     - J
     - L
     - K
     - M
   * - offset at FF, ps (J and K: after the tree, from their stitched
       databases; L and M: final stage report)
     - 2 to 6 behind
     - 16.6 to 20.6 ahead
     - 15 to 18 behind
     - 21.6 to 25.2 ahead
   * - offset at SS after routing, ps
     - n/a
     - 19.8 to 24.0 ahead
     - n/a
     - 22.7 to 26.6 ahead
   * - flat timing, least group over its hold budget
     - 5.5 ps (feed-through)
     - 16.3 ps (feed-through)
     - 4.6 ps (feed-through)
     - 21.5 ps (feed-through)
   * - sign-off setup at SS, partition; top
     - +39.8; +100.1 ps
     - +54.4; +95.8 ps
     - +23.6; +37.0 ps
     - +53.8; +33.8 ps
   * - sign-off hold at FF, partition; top
     - +10.3; +8.3 ps
     - +10.7; +14.1 ps
     - +9.0; +4.9 ps
     - +10.7; +14.4 ps
   * - flat timing setup at SS, every mode
     - +99.2 ps
     - +42.1 ps
     - +36.1 ps
     - +29.2 ps
   * - gather loop from ``u_bank1``, ``u_bank2`` (flat timing)
     - +180.4, +252.6 ps
     - +269.0, +311.9 ps
     - +85.6, +78.7 ps
     - +123.9, +166.9 ps
   * - top cell area (sign-off)
     - 2,353.3 um2
     - 2,097.8 um2
     - 2,311.4 um2
     - 2,101.0 um2
   * - top routed wire length (sign-off)
     - 170,440 um
     - 169,640 um
     - 168,524 um
     - 166,220 um
   * - power at the workload, TT, with the partitions (sign-off)
     - 67.86 mW
     - 67.16 mW
     - 76.62 mW
     - 76.32 mW

Flat timing's setup floor of 15 ps holds in every mode. Its worst path on
L is inside the partitions (``u_walk.head`` into ``u_walk.count``), not at
the boundary, and on M it is the top's own path from ``u_ring.stall`` to
the stall counter (+29.2 ps), which the schedule does not touch. The top's
sign-off setup on M (+33.8 ps) is 3.2 ps under K's.

The same placement with the schedule moved
------------------------------------------

The clock-tree stage's target was moved 8 ps either way
(``TOP_SCHEDULE_SHIFT=8`` and ``-8``) on clones of commit ``56c5034``,
which placed both grades bit for bit as the nominal layouts of that commit
(placed DEFs ``908d35903a99`` and ``4e5706ff62be``), and each case was taken
through global route and the final stage, flat timing and ``make
hold-buffers``. Commit ``56c5034`` is the release's flow but for the shift
session's buffers being kept from later repair, which touches top
registers only. Hold buffers at partition pins, and in all:

.. list-table::
   :header-rows: 1

   * - case
     - offset at FF after the tree, ps
     - partition pins
     - all
     - flat timing, feed-through over budget
   * - 937.5 MHz, partitions 8 ps further ahead
     - 29.6 to 33.2
     - 431 (342 at the exception outputs)
     - 1,064
     - 29.4 ps
   * - 937.5 MHz, partitions 8 ps less ahead
     - 8.5 to 12.0
     - 322 (309 at feed-through inputs)
     - 901
     - 12.6 ps
   * - 1,066.7 MHz, partitions 8 ps further ahead
     - 25.3 to 28.8
     - 293
     - 1,050
     - 27.1 ps
   * - 1,066.7 MHz, partitions 8 ps less ahead
     - 12.1 to 15.6
     - 44
     - 777
     - 15.8 ps

Flat timing's hold contract kept its 5 ps at every group in all four runs,
and no group came closer than 12.6 ps. The 1,066.7 MHz top keeps the 300
at partition pins both ways. The 937.5 MHz top does not: its feed-through
inputs need buffers once the partitions lie less than about 12 ps ahead at
FF, and its exception-record outputs, which reach the exception store's
registers over short wires, once they lie more than about 28 ps ahead. The
window between is about 16 ps wide, so no one schedule keeps both ends
within 300 at this grade. This was measured once, at the stated schedule,
and stays open in ``signoff/pending``. The two 1,066.7 MHz runs also read
shift hold at -2.6 ps on the TAP's start request into its ``clk``
synchronizer, which the release's flow mends (the shift session's buffers
are kept), and which the nominal layout M passes.

Section 1: the view-based count against flat timing
---------------------------------------------------

``make hold-view-compare``, now part of ``make signoff``, on L and M (ps
over the budget at each group's least pin, the stage's count against flat
timing's):

.. list-table::
   :header-rows: 1

   * - group (budget)
     - L
     - M
   * - feed-through (0)
     - 16.6 / 16.3
     - 21.5 / 21.5
   * - ``exception_ack`` (40)
     - 33.0 / 33.1
     - 28.2 / 28.4
   * - retire and walk fields (40)
     - 32.0 / 32.4
     - 38.4 / 38.6
   * - strobes (60)
     - 38.2 / 38.3
     - 35.6 / 35.8
   * - ``core_reset`` (120)
     - 48.7 / 48.8
     - 63.5 / 63.6
   * - largest difference at one pin
     - 0.6
     - 1.1

Every group agrees within 0.4 ps, where J and K parted by up to 2.3 and
4.3 ps. Three changes did it: the partition's buffer at its clock pin (the
top's leaf buffer no longer drives the partition's whole clock route as a
lumped 12.8 fF), the final stage's new pick of the port reference
registers, and estimates that match extraction. The check fails beyond 2 ps
and still fails on its bad input in ``make check-selftest``.
