Release 2.0: layouts N and O from revision 2's RTL
===================================================

Release 2.0 rebuilds both levels of both grades from the RTL with revision 2
merged: layout N at 937.5 MHz and layout O at 1,066.7 MHz. The outline,
pins, partitions per arm, layers and bump plan are release 1.4's. The base
also takes the open items of release 1.4 at their cause: the partition's
maximum budgets count stated SS terms, the exception store's offer
registers are clocked with the partitions, the port reference has one
reader, and the top's spare set is lighter. Every run used 4 threads. The
layouts of the release are built from ``7d83149``.

The partition's maximum budgets at SS
-------------------------------------

``clock_schedule`` (20 ps) stays the top tree's FF target, and the
partition SDC states the SS terms of its maximum budgets beside it. We first
took them from L and M (19.8 to 26.6 ps at SS) with 4 ps of allowance, 31
and 15 ps. The first builds of N and O, with the clock-tree stage still
aiming at FF alone, put the partitions at 8.0 to 15.8 ps (N) and 31.3 to
38.7 ps (O) at SS, outside both terms: the raw tree landed anywhere from
45 ps behind to 8 ps ahead at FF from one build to the next, and the
partitions' own trees grow from FF to SS by more than the top's delay
buffers, by an amount that changed with every partition build.

The stage now keeps both. Each step tries BUFx2, x3 and x4 in SLVT, LVT and
RVT in front of the top's branches, measures the mean FF offset and every
partition's SS offset for each, and takes the cell from which the best
three further steps, estimated with the delays just measured, end with the
FF mean within 3 ps of the target and every SS offset between the terms
with 4 ps to spare. With terms of 37 and 9 ps (10 ps of allowance) a build
of N read 37.1 ps at SS in flat timing after routing, 2.2 ps above the
stage's estimate, so the input term now keeps 18 ps beyond L and M (45 ps)
and the output term 10 ps (9 ps).

The SS window binds before the FF target on both grades, because the
offsets grow by 15 to 22 ps from FF to SS on these builds. The stage stops
when no step brings both nearer, and the FF mean lands under 20 ps:

.. list-table::
   :header-rows: 1

   * - layout
     - FF offsets at the final stage (ps)
     - SS offsets, flat timing (ps)
     - SS terms
   * - N
     - 12.9 to 17.6
     - 36.2 to 41.4
     - 9 and 45
   * - O
     - 8.5 to 16.5
     - 30.1 to 38.4
     - 9 and 45

The schedule's FF target is therefore missed by 4 to 8 ps on the mean
after three attempts (FF alone; FF and SS with terms of 37 and 9 ps; FF
and SS with terms of 45 and 9 ps), and stays listed in ``signoff/pending``.
What it protects, the feed-through inputs' hold, holds: flat timing's hold
contract keeps its 5 ps at every group on N and O, and the top puts 24 and
25 hold cells at all partition pins.

The reference register
----------------------

Each offset is measured against the top's reference register, the register
nearest the mean clock arrival at both corners, which the top's SDC also
takes as the reference of every port budget. It changes with the tree, and
a change moves every offset by 3 to 8 ps at once. Two causes came out of
that:

- The offer registers' alignment moved the mean, and with it the
  reference, so the stage aligns them first, then schedules, then aligns
  again in rounds until both hold.
- With the schedule moved 8 ps earlier on N, the clock-tree stage's own
  session took the exception SRAM's clock pin as the reference. Global
  route then repaired the feed-through inputs against an SRAM pin 9 ps
  early and put 576 hold cells at partition pins. The stage's SDC now takes
  its references again in a session of its own, as the final stage did,
  and where the SDC's helper still takes an SRAM's pin, the register
  nearest the mean by the same rule (``final_reference.tcl``; on that run
  ``flush_port_pc[0]``).

The exception store's offer registers
-------------------------------------

With the schedule moved 8 ps later on L, 342 of the 431 hold buffers at
partition pins sat on the exception record's outputs, which reach the
exception store's offer registers over a few um. The offer registers
(``u_exception_store.offer_*``, 252 flops) now stay on the partitions'
side of the schedule: the schedule's delay buffers go in front of the
top's other branches only, and the stage aligns the offer registers with
the partitions' mean register arrival at FF within 3 ps by delay buffers of
their own. The record's hold then does not follow the schedule. At SS the
partitions' trees are the slower, and the first builds left the offer
registers up to 34.4 ps ahead of the partitions, so the record's outputs
count an offer term of -40 ps in place of the output term.

The counts
----------

``make hold-buffers`` counts every cell added after synthesis on a
partition-pin path, whatever its name or kind, and each one inside the
partition four times, and separately the hold cells: every cell that the
top's layout added from the clock tree on, but for those that the
design-rule and setup repairs name as theirs, and any delay cell. On the
nominal layouts:

.. list-table::
   :header-rows: 1

   * - figure
     - N
     - O
   * - added cells on partition-pin paths (top, partition x 4)
     - 8,107 (3,239, 1,217 x 4)
     - 7,926 (3,166, 1,190 x 4)
   * - added cells in all
     - 12,289
     - 11,826
   * - hold cells at partition pins (at most 300)
     - 24
     - 25
   * - hold cells in all (at most 1,200)
     - 1,018
     - 820

Of the top's cells at partition pins, 1,520 to 1,550 are the flow's input
port buffers and most of the rest the global route's slew, wire-length and
setup repairs (``load_slew``, ``wire``, ``max_length``, ``rebuffer``). In
the partition they are its port buffers (HB1xp67, about 600), its hold
cells on the inputs (HB3xp67 and HB4xp67, about 380) and output buffers.
All of these are on every layout at any schedule, which is why the moved
schedule is judged by what it adds.

The schedule moved 8 ps either way
----------------------------------

``make schedule-shifts`` copies the nominal top up to the stitched
database, moves the stage's targets (FF and the SS window) 8 ps either
way, and takes each copy through the tree, routing, the final stage, the
count and flat timing. The top's hold repair margin stays 10 ps and the
partition's budget margin 0.

.. list-table::
   :header-rows: 1

   * - run
     - FF offsets at the final stage (ps)
     - added over the nominal layout (at most 300)
     - hold cells at partition pins
     - flat timing's hold contract
   * - N, 8 ps later
     - 21.6 to 26.5
     - +110
     - 56
     - PASS
   * - N, 8 ps earlier
     - -3.3 to 3.3
     - +1,469 (missed)
     - 1,414
     - PASS
   * - O, 8 ps later
     - 16.3 to 24.5
     - -56
     - 45
     - PASS
   * - O, 8 ps earlier
     - 6.5 to 14.9
     - +64
     - 49
     - PASS

All four ran at the release's flow (``7d83149``) from the nominal N and O.

N's run 8 ps earlier misses, and it is listed in ``signoff/pending`` after
three attempts:

.. list-table::
   :header-rows: 1

   * - attempt
     - commit
     - partitions at FF (ps)
     - added over nominal
   * - 1: release 1.4's schedule on layout L, counted by name
     - ``56c5034``
     - 8.5 to 12.0
     - 322 hold buffers at partition pins (absolute)
   * - 2: offer registers with the partitions, FF and SS schedule
     - ``2f36383``
     - not recorded (the route stage's reference was the SRAM pin)
     - +652, 576 hold cells at feed-through pins
   * - 3: the tree stage's SDC re-referenced to a register
     - ``ce9fcb3`` (and ``7d83149``, the release)
     - 0.7 to 5.2 (-3.3 to 3.3)
     - +1,379 (+1,469)
   * - experiment, not in the release: the stage also measures against
       that register
     - ``ce9fcb3`` and a change to ``clock_schedule.tcl``
     - 4.4 to 9.7
     - +1,041

In attempt 3 the stage still measured its offsets against the SRAM pin that
its own session took, which lies about 9 ps behind the registers, so it
stopped at 9.5 ps by its own measure and the routed top lay 8 to 11 ps
lower. The experiment removes that, and the routed top still lands at 4.4
to 9.7 ps: the stage lands within its 3 ps tolerance of 12 ps, and the four
partitions lie 5 ps apart. The feed-through inputs take hold cells once a
partition lies less than about 10 ps ahead, because their path from the top
port adds almost nothing beyond the port buffer. The fix left is at those
inputs themselves, a designed delay on the feed-through path that does not
come from the layout's repair, which this release does not make.

The counts by group and by cell kind of each run are in
``build/checks*_shift_*/schedule_summary.txt``. Against release 1.4's
attempt on L (322 and 431 hold buffers at partition pins at 937.5 MHz,
counted by name), the exception record's outputs no longer take cells when
the partitions move ahead.

Spare sets
----------

The top's set is now INVx1, NAND2x1, NOR2x1, AO21x1, XOR2x2, BUFx4 and
SDFHx1 with its two ties, 1.02 um2 against 1.50 um2, and the partition's
is unchanged. ``make check-spares`` now fails outside 1 to 2% of a level's
cell area as well as beyond 15 um:

.. list-table::
   :header-rows: 1

   * - level
     - N: sets, farthest cell, share
     - O: sets, farthest cell, share
   * - ``rob_bank``
     - 17, 13.41 um, 1.51%
     - 17, 13.85 um, 1.50%
   * - ``moorea_rob``
     - 30, 13.67 um, 1.43%
     - 31, 13.63 um, 1.51%

Sign-off and own checks
-----------------------

Clean runs of ``make signoff`` at ``ce9fcb3`` built N and O, and their
sign-off of O's top failed ``clocks``: the schedule's BUFx2 and BUFx3 at
leaves shared with the offer registers drove registers directly, and 282
register clock pins were over the 60 ps slew limit at TT, the worst at
121 ps. Those buffers now take BUFx4 (``7d83149``), which changed both tops.
There was no time left for clean runs of that commit, so N and O were built
from it in the working tree, and every step of ``make signoff`` ran there
level by level, the tops' sign-off with ``--record`` (the partitions'
record came from the same partitions at ``ce9fcb3``):

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup at SS, hold
   * - ``rob_bank``
     - SIGNOFF PASS
     - +48.1 ps, +10.1 ps
   * - ``moorea_rob``
     - SIGNOFF PASS
     - +43.5 ps, +14.4 ps
   * - ``rob_bank_1066``
     - SIGNOFF PASS
     - +27.3 ps, +8.8 ps
   * - ``moorea_rob_1066``
     - SIGNOFF FAIL, ``clocks``: slew 64.5 ps at TT at 74 of 2,299 pins
     - +35.9 ps, +10.8 ps

Every own check passes on O. On N three fail: the hold-view comparison
(``core_reset`` 2.9 ps against 2), the top's scan hop from ``scan_in[3]``
(53.4 um against 25, also in ``make check-targets``), and the hand-off's
test description, which stops following the chain from ``scan_in[1]``
after ``u_tap.u_request_sync.stage2``, where a slew buffer splits the scan
net; the other hand-off views are written and read back (20 of 20). Their
causes are not settled. ``make check-selftest`` passed as a whole on O at
``7d83149``.

Not run or not met
------------------

- A clean ``make signoff`` of either grade at the release commit, and
  ``signoff run --release``.
- O's clock slew and N's three own checks, as above.

- The schedule's FF target of 20 ps, as above (listed).
- The SS terms are 18 and 10 ps beyond L and M, not the 4 ps first
  stated, which costs the partition 14 ps of its input budgets and 6 ps of
  its output budgets against release 1.4.
- The moved runs are not part of ``make signoff``; they are made by
  ``make schedule-shifts`` after ``make hold-buffers`` on the nominal
  layout.
