Feed-through hold: the partition view against flat timing
=========================================================

The top's clock-tree stage gives every partition pin of a hold-budget group
a minimum delay on top of the partition view's hold check, so that the check
asks for the group's budget after the mean clock arrival at the partition's
registers, and the top's repair meets it with its 10 ps hold margin. Flat
timing then read the feed-through inputs only 8.4 ps (layout H, 937.5 MHz)
and 4.6 ps (layout I, 1,066.7 MHz) over their budget of 0. We counted both
figures pin by pin on the same final databases, at FF, with the same
derates and parasitics, to see where the difference comes from.

The view-based figure is the stage's own count redone on the top's final
database in a session of the FF corner alone, with the final parasitics
and the port reference that the layout's SDC carries: the shortest arrival
at the partition pin less the clock arrival at the partition's clock pin
and the mean register arrival behind it, less the budget. Flat timing's
figure is the shortest arrival at the first cell inside the partition less
the mean register clock arrival there (``FLAT func inputs``). The view-based
figures are made by ``scripts/partition_hold_compare.tcl``, which takes the
stage's budget reader and its mean at the pin's transition from
``flow/moorea_rob/partition_hold.tcl``. ``make hold-view-compare`` runs it
and sets its figures against flat timing's.

Cause
-----

At the pin where flat timing reads the least, the two counts part as
follows (ps, a positive entry makes the view-based figure larger than
flat timing's):

.. list-table::
   :header-rows: 1

   * - term
     - H, ``u_bank2/writeback_p1[51]``
     - I, ``u_bank0/writeback_p2[63]``
   * - view-based figure as the stage counted it
     - 10.1
     - 7.9
   * - mean register arrival taken with no transition at the clock pin
     - +3.4
     - +4.5
   * - late instead of midway clock arrival at the pin
     - -2.7
     - -2.7
   * - arrival of the edge whose check sets the delay, not the earlier edge
     - +0.5
     - +0.2
   * - port reference register chosen at the clock tree, not at the end
     - +1.1
     - +2.1
   * - rest: the tree inside against the view session's, and the wire
       from the pin to the first cell
     - -0.6
     - -0.7
   * - flat timing
     - 8.4
     - 4.6

The view session drives the clock pin with no transition, and its mean
register arrival (113.7 ps at FF on H, 104.5 ps on I) is the figure the
stage counted from. At the top the pin sees 18 to 22 ps, and at the
transitions of these two pins the same session gives 117.2 and 109.0 ps.
The view's own clock-tree arcs do grow with the transition, but they run
from 91 to 124 ps around the mean, so neither bound stands for it. The
stage also counted from the late arrival at the clock pin, where flat
timing takes every register's arrival midway between early and late; on
the 34 to 45 ps branch to the clock pin that is 2.7 ps, and it hid most of
the first term. The derates are not a cause. Both sides apply 0.95 and
1.05 everywhere, and with none the view session's mean moves by 0.2 ps.

The view's hold check of a rising input lies up to 14 ps under that of a
falling one, and the stage gave each pin one minimum delay, from the edge
with the least slack. Where that was the falling edge, the rising edge was
held short of the budget by the difference of the two checks. On H and I
the rising edge arrived within 0.5 ps of the falling one, so this cost
only 0.2 to 0.5 ps, but nothing held it there.

The top's SDC picks its port reference register when the clock-tree stage
reads it, and the stages after keep that register. With the routed
parasitics it launches the feed-through inputs 1.1 ps (H) and 2.1 ps (I)
later at FF than the register that flat timing picks at the end (1.5 and
2.1 ps later than the top's sign-off pick at FF).

On I, the view-based figure itself had also fallen from the repair's 10 ps
to 7.9 ps between the global route's estimate and the final parasitics.

Fix
---

- The partition's timing-view session writes its mean register arrival at
  each transition of the view's tables (0, 5, 10, 20, 40 and 80 ps) as well,
  and the top's flow settings hand the pairs to the clock-tree stage.
- The stage reads each partition clock pin's early and late arrival and its
  transition, takes the mean at that transition, and counts the budget from
  the pin's midway arrival plus that mean, as flat timing does.
- Each edge of a partition pin gets its own minimum delay from its own hold
  check.

At the clock-tree stage the pins see 25 to 31 ps with the placement
estimate, so the stage counts 118.0 to 118.7 ps behind them on H (117.1 to
117.5 ps with the final parasitics). The stage fails on clock means that
are missing, not pairs or not rising, or that do not span the pin's
transition. Each of these was seen to stop it on the stand-in top of the
stage's bad input, which still fails on its lost hold check.

Figures
-------

Both grades were rebuilt from the clock tree to the end with the same
partitions (the views came out the same, byte for byte), and flat timing
and the contract check run on them. View-based figure against flat timing's
at each group's least pin, over the budget, in ps; the largest difference
at any one pin follows in parentheses. ``make hold-view-compare`` gives the
"after" columns to 0.1 ps on H and I. The "before" columns were counted the
same way on the databases that the rebuild replaced, with the stage's
earlier count, so they cannot be redone.

.. list-table::
   :header-rows: 1

   * - group (budget)
     - H before
     - H after
     - I before
     - I after
   * - feed-through (0)
     - 10.1 / 8.4 (2.9)
     - 7.7 / 8.2 (1.1)
     - 7.9 / 4.6 (5.4)
     - 6.8 / 5.0 (2.0)
   * - ``exception_ack`` (40)
     - 19.2 / 19.5 (1.6)
     - 17.6 / 18.6 (1.8)
     - 18.7 / 17.9 (3.3)
     - 15.4 / 16.2 (1.7)
   * - retire and walk fields (40)
     - 22.8 / 22.9 (1.5)
     - 24.3 / 25.3 (2.2)
     - 25.7 / 26.1 (2.6)
     - 23.2 / 24.1 (2.2)
   * - strobes (60)
     - 40.7 / 41.3 (3.5)
     - 35.9 / 37.0 (1.1)
     - 20.5 / 20.3 (5.2)
     - 19.4 / 20.2 (1.3)
   * - ``core_reset`` (120)
     - 49.2 / 46.9 (4.0)
     - 60.2 / 61.2 (1.0)
     - 57.1 / 56.0 (2.9)
     - 53.2 / 53.6 (0.6)

Every group now agrees within 1.1 ps on H and 1.8 ps on I. The view-based
figure is the lower one everywhere except I's feed-through pins, where the
port reference register still gives the top 2.1 ps that flat timing does
not. The differences left at single pins (up to 2.2 ps, the view-based
figure lower) are the wire from the pin to the partition's first cell,
which flat timing counts and the view does not, and about 0.5 ps between
the partition's tree as the top drives it and the view session's at the
same transition.

.. list-table::
   :header-rows: 1

   * - figure
     - H before
     - H after
     - I before
     - I after
   * - top hold buffers (tree, shift, global route)
     - 940
     - 890 (187, 475, 228)
     - 1,156
     - 1,166 (151, 619, 396)
   * - top cells
     - 16,709
     - 16,646
     - 16,977
     - 17,017
   * - top's final report: SS setup, FF hold
     - +87.0, +31.6 ps
     - +98.2, +37.4 ps
     - +49.1, +32.7 ps
     - +32.8, +22.5 ps
   * - flat timing: SS setup, FF hold
     - +69.2, +10.5 ps
     - +69.2, +10.5 ps
     - +37.3, +10.0 ps
     - +32.3, +10.0 ps

The contract check passes on both, and no group comes under its 5 ps note::

    hold budget feed_through: PASS shortest arrival 8.2 ps at u_bank3/writeback_p0[48] in func, budget 0 ps, slack +8.2 ps
    hold budget feed_through: PASS shortest arrival 5.0 ps at u_bank2/writeback_p1[16] in func, budget 0 ps, slack +5.0 ps

Layouts J and K
---------------

``make hold-view-compare`` (``GRADE=1066`` for the faster grade) fails
where a group's figures differ by more than 2.0 ps, and where a group or
a figure is missing or a line cannot be parsed. The ``scan_in`` group
launches on the falling edge, so the stage leaves it to flat timing and the
check lists it without a view-based figure. Its bad input in check-selftest
is layout H's figures with flat timing's feed-through figure moved from 8.2
to 11.2 ps, and it fails there with ``feed_through differs by -3.5 ps``.

On the current final layouts, J (937.5 MHz) and K (1,066.7 MHz), the check
fails at both grades. View-based figure against flat timing's, over the
budget, in ps, with the difference and, in parentheses, the largest
difference at one pin:

.. list-table::
   :header-rows: 1

   * - group (budget)
     - J
     - J difference
     - K
     - K difference
   * - feed-through (0)
     - 4.5 / 5.5
     - -1.0 (-2.1)
     - 0.3 / 4.6
     - -4.3 (-5.7), fails
   * - ``exception_ack`` (40)
     - 26.7 / 29.5
     - -2.8 (-4.0), fails
     - 20.3 / 21.2
     - -0.9 (-2.6)
   * - retire and walk fields (40)
     - 10.1 / 12.5
     - -2.4 (-2.7), fails
     - 16.4 / 17.6
     - -1.2 (-2.2)
   * - strobes (60)
     - 30.1 / 32.3
     - -2.2 (-2.4), fails
     - 12.4 / 14.8
     - -2.4 (-2.4), fails
   * - ``core_reset`` (120)
     - 27.5 / 30.0
     - -2.5 (-2.5), fails
     - 6.4 / 8.4
     - -2.0 (-2.0)

Both counts find the same least pin in every group, and the view-based
figure is the lower one everywhere. On J the groups launched from the
top's registers are 2.2 to 2.8 ps apart, where H had 1.0 to 1.1 ps. On K
the feed-through pins differ most, and the stage's own count leaves them
only 0.3 ps over their budget. The clock pins of J see 13.0 to 15.0 ps of
transition, against 18.6 to 20.4 ps on H. Where the extra difference comes
from was not taken apart in this run, and sign-off was not run.

Cause on layouts J and K
------------------------

``make hold-view-terms`` (after ``make hold-view-compare``, ``GRADE=1066``
for the faster grade) takes the two counts apart at each group's least pin
and at the pin where they differ most.
It times each partition clock pin's leaf driver, the wire to the
partition's first clock buffer and the tree behind it in three sessions:
the top as the stage reads it, the partition's FF view session swept from
0 to 40 ps at its clock port, and flat timing's session.
``scripts/partition_hold_terms.tcl`` writes the arrivals and
``scripts/partition_hold_terms.py`` the terms. At the least pin of each
failing group they come out as follows (ps, over the budget, a positive
entry makes the view-based figure larger than flat timing's, rounded to
0.1 ps each):

.. list-table::
   :header-rows: 1

   * - term
     - J ``exception_ack``, ``u_bank3/exception_ack_group[3]``
     - J retire and walk, ``u_bank0/retire_group[0]``
     - J strobes, ``u_bank0/flush_active``
     - J ``core_reset``, ``u_bank3/core_reset``
     - K feed-through, ``u_bank3/writeback_p0[56]``
     - K strobes, ``u_bank3/flush_active``
   * - view-based figure as the stage counts it
     - 26.7
     - 10.1
     - 30.1
     - 27.5
     - 0.3
     - 12.4
   * - leaf driver of the clock pin timed against the view's clock pin
       capacitance
     - -2.1
     - -2.1
     - -2.1
     - -2.1
     - -1.6
     - -1.6
   * - wire from the clock pin to the partition's first clock buffer
     - +0.9
     - +0.9
     - +0.9
     - +0.9
     - +0.7
     - +0.7
   * - tree behind that buffer at the view session's transition there
     - -1.0
     - -1.0
     - -1.0
     - -1.0
     - -0.8
     - -0.8
   * - clock means table between its transitions
     - +0.1
     - +0.1
     - +0.1
     - +0.1
     - 0.0
     - 0.0
   * - registers counted behind the pin
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - port reference register of the layout's SDC, not flat timing's
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - -2.1
     - 0.0
   * - data arrival at the pin against the partition's first cell
     - -0.1
     - -0.1
     - -0.2
     - -0.2
     - -0.5
     - -0.2
   * - flat timing reads the rising data edge alone
     - -0.7
     - -0.3
     - 0.0
     - -0.3
     - 0.0
     - -0.6
   * - flat timing
     - 29.5
     - 12.5
     - 32.3
     - 30.0
     - 4.6
     - 14.8

The register means are not the cause. Both sessions count the same
registers behind each pin (1,968 on J, 1,969 on K) by the same rule, so
clock gates and the SRAM clock pins are left out on both sides and the 16
and 17 spare flops are in on both. Both take every register midway between
early and late. Once the transition at the first clock buffer is the same,
the tree behind it gives the same mean to 0.01 ps, and the spare flops
arrive with the rest. The table, read between its transitions, lies 0.1
ps or less from the view session at the pin's own transition.

The clock terms come from the partition's clock input. Its route runs from
the clock pin at the die edge across the partition to the root buffer, and
the view gives the top that route as a lumped pin capacitance of 12.8 fF
(J) on the clock pin. The top's leaf buffer in front of the pin is timed
against all of it, where flat timing sees the route's resistance shield
most of it, so the top's pin arrives 1.7 to 2.1 ps late on J. The view
session then drives its clock port with a ramp of the pin's transition and
adds the whole route to it. It puts the pin 0.7 to 0.9 ps nearer the first
buffer than flat timing does, but 4 to 5 ps more transition on that buffer
(38.4 against 33.3 ps at ``u_bank0`` on J), which costs the tree behind it
0.8 to 1.0 ps. Together the partition's registers lie 2.0 ps later behind
J's clock pins in the stage's count than in flat timing (1.7 ps at
``u_bank2``), 1.7 ps at K's ``u_bank3`` and 0.5 to 0.6 ps at K's
``u_bank0`` and ``u_bank2``.

This is what changed from H and I. The same scripts on the databases that
the rebuild of H and I replaced (whose clock means file had no table yet,
so the view session's own sweep stood in for it) give 0.5 ps for the leaf
driver at every pin except H's ``u_bank3`` (1.1 ps), and 0.5 to 1.0 ps for
the three clock terms together. The top's clock tree of J drives the four
clock pins with RVT ``BUFx10`` and ``BUFx12f`` leaf buffers of 20 to 24 ps,
1.4 to 1.8 ps of wire from the pins, where H had SLVT ``BUFx12f`` buffers
of 12 ps behind 4.2 to 4.8 ps of wire (a ``BUFx6f`` of 13 ps at
``u_bank3``). The slower buffer's delay grows more with the
overstated load. On K the pins of ``u_bank0`` to ``u_bank2`` hang on SLVT
``BUFx12f`` and ``BUFx16f`` buffers (0.3 to 0.4 ps), and ``u_bank3`` on an
SLVT ``BUFx5`` of 18 ps (1.6 ps).

Two terms lie outside the clock. The layout's SDC keeps the port reference
register that the clock-tree stage picked, and at K's end the top's
registers arrive 2.3 ps after it on average (0.8 ps before it on J), so
the feed-through pins count 2.1 ps short. Flat timing's partition input
figure also reads only the first edge that ``report_arrival`` lists for
each launching clock edge, which is the rising data edge where both are
timed, so a falling edge that arrives earlier is missed. That costs 0.3 to
0.7 ps at the least pins above and 2.2 ps at J's
``u_bank2/exception_ack_valid``, where the two counts differ most (-4.0 ps).

Neither a change to the view session nor one to the stage's target brings
both layouts within 2 ps. Counting the feed-through pins from the mean
arrival of the top's registers, as flat timing's reference stands for,
moves K's feed-through difference from -4.3 to -2.0 ps and J's from -1.0
to -1.8 ps. Reading both data edges in flat timing moves J's register-
launched groups to -2.1 to -2.2 ps and K's strobes to -1.9 ps. What is
left on J is the 2.0 ps of the clock input, which neither the view's
table nor the stage's target can see, because it lies in how the top
times its leaf buffer into the view's pin. Each figure here is at the
least pin of a group, where flat timing's own least can only fall further
once both edges are read. The clock terms keep the view-based figure
below flat timing's, so the stage's target errs on the safe side. Nothing
was rebuilt, and a view whose clock pin carries less capacitance, a
partition root buffer at the clock pin or SLVT leaf buffers at the top
were not tried.

Open
----

The fix makes the two counts agree. It does not raise what the top
delivers, which stays near 8 and 5 ps, because the repair's 10 ps is
counted at the clock tree and global route. With the final parasitics the
minimum-delay checks at the feed-through pins read +5.6 ps (H) and +7.0 ps
(I), and the reference register chosen at the clock tree costs I another
2.1 ps. A margin in ``BANK_HOLD_BUDGET_MARGIN`` covers the first, at a
price. A trial with 3 ps on both grades (not kept) gave:

.. list-table::
   :header-rows: 1

   * - margin
     - H: hold buffers, flat feed-through
     - I: hold buffers, flat feed-through, flat SS setup
   * - 0 ps
     - 890, 8.2 ps
     - 1,166, 5.0 ps, +32.3 ps
   * - 3 ps
     - 1,215, 9.2 ps
     - 1,991, 8.6 ps, +25.9 ps

On H, 698 of the feed-through pins lie within 3 ps of the least and 1,190
within 6 ps, so each ps of the target moves hundreds of hold buffers, and
the top's count follows small changes of the target from build to build.
The margin
is also not among the clock-tree stage's stamped inputs, so a change of it
alone does not redo the stage. The 1,066.7 MHz top's worst SS setup path
is now ``dispatch_valid`` to the ring's ``dispatch_ready`` register (+32.8
ps, where the worst was +49.1 ps on another path), through a port buffer
that repair left at BUFx2 this time and a hold buffer ahead of the fork to
the top's own logic; the same path read +94.0 ps on I. Sign-off was not
run on the rebuilt tops. The 2,987 hold buffers of the earlier build were not
reproduced here; the three builds of H took 940, 923 (the clock count alone)
and 890.

Flat timing reading both edges
------------------------------

Flat timing now reads every data edge that ``report_arrival`` lists for
each launching clock edge at a partition pin (``scripts/flat_timing.tcl``).
``make flat-timing`` and ``make hold-view-compare`` were run again at both
grades on layouts J and K with it. The hold contract still passes at every
group, and the comparison reads (ps over budget, view-based against flat):

.. list-table::
   :header-rows: 1

   * - group (budget)
     - J
     - J difference
     - K
     - K difference
   * - feed-through (0)
     - 4.5 / 5.5
     - -1.0
     - 0.3 / 4.6
     - **-4.3**
   * - exception_ack (40)
     - 26.7 / 28.8
     - **-2.1**
     - 20.3 / 21.0
     - -0.7
   * - retire/walk fields (40)
     - 10.1 / 12.2
     - **-2.1**
     - 16.4 / 17.1
     - -0.7
   * - strobes (60)
     - 30.1 / 32.3
     - **-2.2**
     - 12.4 / 14.2
     - -1.8
   * - core_reset (120)
     - 27.5 / 29.8
     - **-2.3**
     - 6.4 / 8.1
     - -1.7

So the two counts agree within 2 ps at every group of H and I but not of J
and K, where they part by at most 2.3 ps on J and 4.3 ps at K's
feed-through pins. The cause is the partition's clock input (about 2 ps on
J, from the top's leaf buffer timed against the view's lumped clock pin and
the view session's ramp over the whole clock route) and, at K's
feed-through pins, the port reference register that the layout's SDC
keeps from the clock-tree stage (2.1 ps). In every group the view-based
figure is the lower, so the top's repair asks for more than flat timing
needs, and the contract holds. The three attempts were the clock means at
the pin's transition with the midway arrival and a delay for each edge
(within 2 ps on H and I), flat timing's reading of both edges (J's groups
from 2.8 to 2.3 ps at most, K's strobes within), and the terms above,
which show that neither the view session nor the stage's target alone can
close the clock-input term. ``make hold-view-compare`` stays as it is and
fails at both grades; the item is open in ``signoff/pending``.
