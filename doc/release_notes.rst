Moorea-ROB release notes
========================

Release 2.2
-----------

Release 2.2 changes no RTL, constraint or layout script, so its layouts are
release 2.1's P and Q, rebuilt with the same figures. It is built from
commit ``a41cc65``: ``make signoff`` and ``make signoff GRADE=1066`` rebuild
and sign off its two grades from a clean checkout. The record of its runs
is ``runs/2026-12-23_release_2.2.rst``.

What changed
~~~~~~~~~~~~

* The interface page counts events from the second cycle out of core
  reset, which is what the design does, and gives the rule for two
  exception records of one slot once.
* The partition bench has a ``records`` run, which races exception
  writebacks for the held record and acknowledges a replaced record late.
  Its monitor checks that a record's identifier does not come round within
  the acknowledge's reach.
* The top has a second extra bench, ``moorea_rob_cases_tb``, with records
  kept against younger ones in each cluster and a fault alone in each
  cluster at every group number.
* The mutant draws come to 29 of 30 and 19 of 20 at the partition, and 29
  of 30 and 17 of 20 at the top.
* ``signoff run --release`` passes at both tops. It fails at both
  partitions on the mutant bar alone (25 of 30), because a release counts
  only the partition's own bench, which is the top's bench.

Release 2.1
-----------

Release 2.1 mends six function bugs of release 2.0 and the crossing of the
MBIST status word into ``tck``, each at its cause, and rebuilds both levels
of both grades from the RTL (layouts P at 937.5 MHz and Q at 1,066.7 MHz).
It is built from commit ``9993b16``: ``make signoff`` and ``make signoff
GRADE=1066`` rebuild and sign off its two grades from a clean checkout.
Release 2.0 is rebuilt the same way from ``7d83149``. The record of its runs
is ``runs/2026-12-23_release_2.1.rst``.

What changed
~~~~~~~~~~~~

* A partition offers its held record with a 3-bit identifier, and only an
  acknowledge that names the held record releases it and counts for the
  group, so a late acknowledge of an entry's earlier user changes nothing.
  Each group has one recorded flag, for the record of its lowest faulting
  slot. The store acknowledges but does not keep a take of a group that the
  top retired one or two edges before.
* A candidate record of the group that the top may retire on that edge
  waits a cycle as the partition's standby, so a younger group's record
  survives an older late exception whose group retires.
* The partition has two more ports, ``exception_id`` (3 bits out) and
  ``exception_ack_id`` (3 bits in).
* A full ring draws again in the cycle in which ``freelist_retire_valid``
  shows its oldest group's retire, and a lifetime of 128 cycles gives 1,000
  groups a kcycle.
* A ``CONTROL`` read whose address phase ends a ``CONTROL`` write returns
  the written value.
* The AHB slave takes ``hresetn`` as its synchronous reset and serves an
  access from the first ``hclk`` edge that samples it high. ``hresetn`` is
  timed as an AHB input.
* The MBIST status reaches ``tck`` as one word over a request and
  acknowledge handshake, and the crossing entries say so.
* The TAP updates its instruction and makes the MBIST start request on the
  falling edge of ``tck`` in Update-IR and Update-DR, so ``tck`` may stop
  low right after either. Those flops stay out of the scan chains, as
  ``tdo`` does.
* ``make flat-timing`` checks the setup floor of +15 ps by default.
* The partition's scan stitching reorders a segment whose serpentine leaves
  a hop over 25 um.
* The bench has port tests of each case, and the partition has a bench of
  its own, an extra bench of its sign-off.
* The interface and test engineering pages close seven behaviours that they
  left open: counting after a core reset and a ``CONTROL`` write, two
  exception records of one slot, the end of the ERROR answers after a core
  reset, ``CONTROL[31:1]``, ``dispatch_group`` across an MBIST run, the
  capture value of ``MBIST_START``, and the Update-DR of ``MBIST_START``
  that a reset lets through.

Release 2.0
-----------

Release 2.0 rebuilds both levels of both grades on all layers from the RTL
with revision 2 merged (layouts N at 937.5 MHz and O at 1,066.7 MHz), and
mends the findings of the review of release 1.5. It is built from commit
``7d83149``: ``make signoff`` and ``make signoff GRADE=1066`` rebuild and
sign off its two grades from a clean checkout, which this release did not
run at that commit. Release 1.5 is rebuilt the
same way from ``0157068``, where the two commands rebuild release 1.4's
layouts and revision 2 of the top, release 1.4 from ``bdbf993``, release
1.3 from ``14b5e14``, release 1.2 from ``5e3848c``, and releases 1.0.1 and
1.1 from ``d0326b2``. Those commits hold revision 1's bench, so a rebuild of
one fails the bench comparison against the present lock, and nothing else.
The record of its runs is ``runs/2026-12-22_release_2.0.rst``.

What changed
~~~~~~~~~~~~

* Revision 2 is the design. The RTL, model, bench and test sources hold it:
  ``MBIST_STATUS[16]`` flags a refused start over AHB, ``STALLS`` leaves
  out the cycles in which an MBIST run holds ``dispatch_ready`` low, ``ID``
  reads 0x524F0280 and the IDCODE is 0x24D52001. The start-ignored flag and
  the one-cycle copy of the MBIST busy bit are ordinary ``clk`` registers
  with a synchronous clear, synthesized and placed with the rest of the
  top, and no spare cell is in use.
* The patch of revision 2, its gate-level records, sign-off configurations
  and design descriptions leave the project, and their steps leave CI and
  ``make signoff``. The ECO stage stays and applies any gate-level record
  (``ECO_RECORD``) to the grade's routed top.
* The partition's maximum budgets take stated SS terms in place of the
  schedule's FF figure. Every at-speed input budget adds 45 ps and every
  output budget gives up 9 ps, except those of the exception record,
  which gain 40 ps, since the top now clocks the record's offer registers on
  the partitions' side of the schedule. ``clock_schedule`` (20 ps at FF)
  stays the target of the top's tree, which now also keeps every
  partition's SS offset between the two terms, and the minimum budgets take
  no schedule term (specification, Clocking). Flat timing fails where a
  partition's SS offset lies outside 9 to 45 ps.
* The top's clock-tree stage keeps every partition's SS offset between the
  two SS terms besides the FF schedule, trying three buffer sizes in three
  Vt flavors a step, and aligns the offer registers with the partitions.
  Its SDC takes the port reference registers again in a session of their
  own, and where the SDC's helper would take an SRAM's clock pin, the
  register nearest the mean by the same rule. On N and O the SS window
  binds first, and the partitions' mean FF offset lands at 15.5 and 12.6 ps
  against the 20 ps schedule (listed).
* The top reads its port reference registers through one reader, a merge
  that waited for new base layouts (design review case 22).
* ``make hold-buffers`` counts every cell added after synthesis on a
  partition-pin path, whatever its name, and a cell inside the partition
  four times.
* The top's spare set is lighter: two inverters, NAND2, NOR2, AO21, an
  XOR2 of drive 2, BUFx4 and a scan flop, with its two tie cells. Every
  synthesized cell of each level stays within 15 um of a whole set, at 1 to
  2% of the cell area (integration notes, Spare cells).
* The scan chains are stitched again on N and O, so their order and
  lengths differ from L's and M's, and patterns are made again from the
  hand-off's scan description.
* The bench's README leaves the lock. The spare check's self-tests find
  their example cells and nets by query on the layout they run on.

Findings of the review of release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The design review gives cases 24 to 29, each with the run that settles
  it: the minimum budgets without a schedule term, the hold-buffer count
  and the repair margin with the schedule moved, the SS terms of the
  maximum budgets, the bench's README and the rebuild of earlier releases,
  the revision-2 steps and the spare self-tests, and the top's spare share.

Figures
~~~~~~~

From the sign-off of each level and the own checks of layouts N and O,
built from ``7d83149`` in the working tree (no clean ``make signoff`` was
made at the release):

.. list-table::
   :header-rows: 1

   * - figure
     - ``rob_bank``
     - ``moorea_rob``
     - ``rob_bank_1066``
     - ``moorea_rob_1066``
   * - sign-off
     - PASS
     - PASS
     - PASS
     - FAIL (``clocks``: slew 64.5 ps at TT)
   * - setup at SS, hold at FF
     - +48.1 ps, +10.1 ps
     - +43.5 ps, +14.4 ps
     - +27.3 ps, +8.8 ps
     - +35.9 ps, +10.8 ps
   * - routed partition utilization
     - 54.3%
     -
     - 54.5%
     -
   * - clock schedule at FF and SS
     -
     - 12.9 to 17.6 ps, 36.2 to 41.4 ps
     -
     - 8.5 to 16.5 ps, 30.1 to 38.4 ps
   * - top hold cells, at partition pins and in all
     -
     - 24, 1,018
     -
     - 25, 820
   * - spare sets, share of the cell area
     - 17, 1.51%
     - 30, 1.43%
     - 17, 1.50%
     - 31, 1.51%
   * - timed simulations on SDF
     - pass
     - pass
     - pass
     - pass
   * - power at the workload, TT
     - 13.4 mW
     - 67.8 mW
     - 15.4 mW
     - 77.2 mW

Open items of release 2.0, all in ``signoff/pending``: the share of the
top's DRC windows that sign-off's draws read (a ``tool:`` row); the
1,066.7 MHz top's clock slew at TT (64.5 ps at 74 pins against 60 ps); the
own checks that fail on layout N (the ``core_reset`` group of the hold-view
comparison, one top scan hop of 53.4 um, and the hand-off's test
description); the schedule moved 8 ps earlier at 937.5 MHz, which adds
1,469 cells on partition-pin paths over layout N against 300 after three
attempts (the other three moved runs add +110, -56 and +64); and the
schedule's FF mean, which lands under 20 ps on both grades after three
attempts. ``make check-selftest`` passed as a whole on layout O.

Release 1.5
-----------

Release 1.5 adds revision 2 of the top, made in metal only on release 1.4's
routed tops from the spare sets, and mends the findings of the review of
release 1.4. It is built from commit ``0157068``: ``make signoff`` and
``make signoff GRADE=1066`` rebuild release 1.4's levels of each grade bit
for bit (layouts L and M), then make revision 2 of the top by its ECO stage,
and sign off and check both. Release 1.4 is rebuilt the same way from
``bdbf993``, release 1.3 from ``14b5e14``, release 1.2 from ``5e3848c``, and
releases 1.0.1 and 1.1 from ``d0326b2``. The record of its runs is
``runs/2026-12-22_release_1.5.rst``.

What changed
~~~~~~~~~~~~

* Revision 2 of the top (the specification's section on revision 2):
  ``MBIST_STATUS[16]`` flags a start request that was not taken, read over
  AHB only; ``STALLS`` leaves out the cycles in which an MBIST run holds
  ``dispatch_ready`` low; ``ID[15:8]`` reads 0x02 and the IDCODE
  0x24D52001. The partitions and every cell of the top stay as in release
  1.4.
* The change of RTL, model, bench and test sources is ``eco/rev2.patch``,
  which make applies to a copy; the frozen sources rebuild release 1.4.
  Each grade's gate-level change is a record of pin moves
  (``eco/moorea_rob_rev2.tsv``, ``eco/moorea_rob_1066_rev2.tsv``): 43 pins
  on 34 nets, 13 spare cells, no cell added, moved or resized.
* ``make eco-moorea_rob`` routes the changed nets alone, with every other
  net held as it was, clock trunks included, and runs the top's final stage
  on the result. Revision 2 changes the masks M1 to M7 and V1 to V6; the
  base layers, V7, M8, V8 and M9 are unchanged (``make gds-compare``).
* Sign-off configurations ``moorea_rob_rev2`` and ``moorea_rob_1066_rev2``
  keep the top's limits and hold revision 2 to release 1.4's top by a
  frozen table. ``make signoff`` runs every own check of the top on
  revision 2 as well (``rev2-CHECK``), and CI runs revision 2's bench and
  mutants on the patched copy.
* The spare check has a form for a revised top, which checks the used cells
  against the record; the hand-off's spare listing marks them.
* Flat timing names every path through an ECO's nets and reports each
  partition's clock offset and the setup slack through the partition pins
  at SS.

Findings of the review of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The specification's Clocking section gives the clock schedule at both
  corners (FF 16.6 to 25.2 ps, SS 20.0 to 26.6 ps across L and M), says
  that the partition's maximum budgets count the FF figure, and shows that
  the difference takes at most 2.7 ps from the least input paths, which
  keep 96.6 and 48.8 ps at SS (``runs/2026-12-22_schedule_at_ss.rst``,
  design review case Q).
* The design review gives cases 17 to 23 of the review of revision 2's
  plan, each with the run that settles it.

Figures
~~~~~~~

From the clean runs of ``0157068`` (layouts L and M, and revision 2 of
each top), recorded in the README of that commit and the release record
``runs/2026-12-22_release_1.5.rst``. The partitions and release 1.4's tops
were rebuilt bit for bit.

.. list-table::
   :header-rows: 1

   * - figure
     - ``rob_bank``
     - ``moorea_rob``
     - ``rob_bank_1066``
     - ``moorea_rob_1066``
   * - sign-off
     - SIGNOFF PASS, release bars too
     - SIGNOFF PASS, release bars too
     - SIGNOFF PASS, release bars too
     - SIGNOFF PASS, release bars too
   * - setup at SS, hold at FF and SS
     - +54.4, +10.7 ps
     - +95.8, +14.1 ps
     - +53.8, +10.7 ps
     - +33.8, +14.4 ps
   * - routed partition utilization
     - 54.2%
     -
     - 54.3%
     -
   * - clock schedule at FF and SS
     -
     - 16.6 to 20.6 ps, 19.8 to 24.0 ps
     -
     - 21.6 to 25.2 ps, 22.7 to 26.6 ps
   * - top hold buffers, at partition pins and in all
     -
     - 142 and 737
     -
     - 167 and 900
   * - spare sets, share of the cell area
     - 17, 1.51%
     - 28, 2.00%
     - 17, 1.51%
     - 30, 2.14%
   * - power at the workload, TT
     - 13.4 mW
     - 67.2 mW with the partitions
     - 15.2 mW
     - 76.3 mW with the partitions

Revision 2 of each top against release 1.4's:

.. list-table::
   :header-rows: 1

   * - figure
     - ``moorea_rob_rev2``
     - ``moorea_rob_1066_rev2``
   * - sign-off
     - SIGNOFF PASS, release bars too
     - SIGNOFF PASS, release bars too
   * - change
     - 13 spare cells in 6 sets, 43 pins moved, 34 nets and 491 um of wire
       routed again; masks M1 to M7 and V1 to V6
     - 13 spare cells in 5 sets, 43 pins moved, 34 nets and 542 um;
       the same masks
   * - setup at SS, hold
     - +95.8 ps (+95.8), +14.1 ps (+14.1)
     - +33.9 ps (+33.8), +14.4 ps (+14.4)
   * - flat setup, hold contract
     - +42.1 ps (+42.1), least 16.6 ps
     - +29.1 ps (+29.2), least 21.6 ps
   * - new paths, least setup and hold
     - +186.1 ps (``accept``), +24.0 ps (busy-last flop)
     - +30.7 ps (core reset), +26.0 ps (busy-last flop)
   * - clock schedule against release 1.4's
     - within 0.2 ps
     - within 0.1 ps
   * - spare sets left whole and unused, largest distance to one
     - 22 of 28, 37.15 um
     - 25 of 30, 31.70 um
   * - bench, coverage, mutants
     - 17 of 17 runs; 99.1% and 98.3%; 27 of 30 and 18 of 20
     - 17 of 17 runs; 99.1% and 98.1%; 27 of 30 and 18 of 20

Known limits
~~~~~~~~~~~~

* The top's spare sets took 2.14% of the 1,066.7 MHz top's cell area
  (2.00% at 937.5 MHz), over the 1 to 2% planned, since the sets became
  non-thin cells while the top's own cell area fell by a tenth with the
  clock schedule's fewer hold buffers. Every synthesized cell stayed within
  15 um of a whole set.
* The clock schedule is set at FF. At SS the same tree put the partitions
  20 to 27 ps ahead, which the partition's budgets counted as the FF
  figure, so the partition's input paths carried the difference against
  their margins. Sign-off and flat timing timed it as built.
* The event counters of the top were its worst setup paths at 1,066.7 MHz
  (+33.8 ps in sign-off), and the gather loop from ``u_bank1`` at that
  grade (+123.9 ps) stayed under release 1.2's +139.3 ps. Neither path
  lies at the boundary (``runs/2026-12-22_setup_1066.rst``).
* Revision 2 used the spare sets nearest the MBIST control, the ring and
  the AHB registers, so the largest distance from a synthesized cell to a
  whole unused set grew to 37.15 and 31.70 um (15 um before). The unused
  cells of the used sets stayed wired to their ties.
* Revision 2's sign-off compared the clock tree by its cells, places and
  sinks. That its wiring was release 1.4's rests on the DEF, in which every
  net but the 34 changed ones was written as before, and on the schedule's
  figures.
* Revision 2's bench could not place a stall in the cycle of a taken start
  or the second cycle after a run, nor tell a start refused during a flush
  from one refused for the ring's count (specification, Known limits).

Open items of release 1.5: the share of the top's DRC windows that
sign-off's draws read (102 in the default draws of L and of both
revision-2 tops), and, at 937.5 MHz, the hold buffers at partition pins
with the schedule moved 8 ps either way (322 and 431 against 300; the
1,066.7 MHz top kept 44 and 293). Both are in ``signoff/pending``.

Release 1.4
-----------

Release 1.4 gives the boundary between the top and the partitions a stated
clock offset, so that the top's hold repair no longer depends on where two
balanced trees land, and mends the findings of the review of release 1.3.
It is built from commit ``bdbf993``: ``make signoff`` and ``make
signoff GRADE=1066`` rebuild and sign off its two grades (layouts L and M)
from a clean checkout. Release 1.3 is rebuilt the same way from commit
``14b5e14``, release 1.2 from ``5e3848c``, and releases 1.0.1 and 1.1 from
``d0326b2``. The record of its runs is ``runs/2026-12-22_release_1.4.rst``.

What changed
~~~~~~~~~~~~

* Clock schedule. The partitions' registers lie ``clock_schedule`` (20 ps
  at FF) ahead of the top's reference register. The top's clock-tree stage
  measures the offsets after the tree and puts SLVT delay buffers in front
  of the top's ``clk`` branches and of the ``hclk`` and ``tck`` trees until
  the mean lies within 3 ps of it. The partition's at-speed maximum input
  delays rise by 20 ps and its maximum output delays fall by 20 ps. The
  top's hold buffers fell from 2,622 and 3,334 (layouts J and K) to
  737 and 900 (layouts L and M), 142 and 167 of them at partition pins
  (``runs/2026-12-22_clock_schedule.rst``).
* Each partition drives its tree from a BUFx8 at its clock pin, which
  loads the top with 1.2 fF in place of 12.8 fF.
* Every layout session of both levels loads the platform's extraction
  rules, so that its estimates of the clock tree and the wires match
  extraction within about 1 ps, where the wire values alone had the top's
  clock trunk 14 ps (placement) and 26 ps (global route) slow at FF.
* The final stage of the top picks each clock's port reference register
  again on the routed parasitics.
* The top repairs setup to 20 ps, and the buffers of the shift-mode hold
  repair are kept from later repairs.
* ``make signoff`` runs ``make hold-view-compare`` and lists the top's hold
  buffers by stage and group (``make hold-buffers``).

Findings of the review of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The view-based count of the partition pins' hold budgets and flat
  timing's agree within 0.4 ps at every group of both grades, from 2.3 and
  4.3 ps on J and K (design review case L).
* The partition's setup at 1,066.7 MHz fell from layout I to K because the
  layout's port reference register launched the window outputs and the
  timer took back the derates of their common clock path. The layout now
  counts the output budgets from the SS mean clock arrival as a number, and
  the partition's sign-off setup is +53.8 ps on M against +23.6 ps on K
  and +48.0 ps on I (``runs/2026-12-22_setup_1066.rst``).
* Each level sets its list of kept-out cells before the floorplan stage's
  repair, which had brought 454 thin cells into the 1,066.7 MHz top, and
  the top's spare sets keep to the top's list.
* One reader of negative delays in SDF files serves ``make
  negative-delays`` and the timed simulations' report.

Release 1.3
-----------

Release 1.3 closes the timed simulations on SDF at their cause, puts spare
cells into both levels of both grades for later changes in metal only, and
mends the findings of the review of release 1.2. It is built from commit
``14b5e14``: ``make signoff`` and ``make signoff GRADE=1066`` rebuild and
sign off its two grades from a clean checkout, and both now pass as a
whole. Release 1.2 is rebuilt the same way from commit ``5e3848c``, and
releases 1.0.1 and 1.1 from commit ``d0326b2``. The record of its runs is
``runs/2026-12-21_release_1.3.rst``.

What changed
~~~~~~~~~~~~

* Spare cells. Each level carries sets of two inverters, NAND2, NAND3,
  NOR2, NOR3, two complex gates (AOI22, OAI22 and OAI21 in the partition,
  AO21 and OA21 at the top), XOR2, BUFx4 and a scan flop, with a tie-high
  and a tie-low cell of their own. A stage between placement and scan
  stitching plans the sets over the synthesized cells, with the completion
  window, writeback and exception logic of the partition and the retire
  logic, counters and AHB registers of the top reached twice. The gates and
  ties are kept from repair, their inputs tied and their outputs open; the
  flops take the clock of their nearest register and join the scan chains.
  ``make check-spares`` holds every synthesized cell within 15 um of a whole
  set (13.45 and 13.60 um at 937.5 MHz, 13.37 and 14.12 um at
  1,066.7 MHz), and the hand-off views list every spare cell with its place
  and tie net (``runs/2026-12-21_spare_cells.rst``).
* The partition keeps the thin AOI3 and OAI3 cells out. Synthesis ties two
  of their pins to one net, the router's timer takes those as switching
  together, and the early delay at FF went below 0, which the simulator
  clamps (``runs/2026-12-21_negative_delays.rst``). The routed partition
  holds 54.7% of its core at both grades, spares included.
* Timed simulations: the scan flops' unconditional ``SI`` checks act only
  while ``SE`` is 1, the cell models run at 1 fs so that every wire and
  delay of the SDF applies, the benches start their clocks a period after
  their inputs, and every violation counts from time 0 but for the data
  checks of the synchronizers' first stages
  (``runs/2026-12-21_timed_sim_causes.rst``).
* The top's clock-tree stage counts each partition pin's hold budget from
  the partition's mean register arrival at the pin's own clock transition
  and from the midway clock arrival, with a minimum delay for each edge,
  and the scan plan's moves are made ahead of the spare sets.
* Flat timing reads both data edges at each partition pin.

Findings of the review of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The capture check's bad input is taken from the layout at hand: a flop
  that takes a new value at the capture edge in that layout's reference
  run.
* The partition's view and flat timing at the partition pins:
  ``make hold-view-compare`` sets the two counts side by side, and ``make
  hold-view-terms`` takes them apart. They agree within 2 ps on layouts H
  and I but not on J and K (up to 2.3 and 4.3 ps), which stays open.
* The count of infeasible checks in the negative-limit record comes from a
  committed script (``scripts/negative_limit_pairs.py``).

Figures
~~~~~~~

From the clean runs named in the README (layouts J and K):

.. list-table::
   :header-rows: 1

   * - figure
     - ``rob_bank``
     - ``moorea_rob``
     - ``rob_bank_1066``
     - ``moorea_rob_1066``
   * - sign-off
     - SIGNOFF PASS, release bars too
     - SIGNOFF PASS, release bars too
     - SIGNOFF PASS, release bars too
     - SIGNOFF PASS, release bars too
   * - setup at SS, hold at FF
     - +39.8, +10.3 ps
     - +100.1, +8.3 ps
     - +23.6, +9.0 ps
     - +37.0, +4.9 ps
   * - routed partition utilization
     - 54.7%
     -
     - 54.7%
     -
   * - spare sets, share of the cell area
     - 16, 1.40%
     - 31, 1.61%
     - 17, 1.49%
     - 28, 1.48%
   * - timed simulations on SDF
     - pass
     - pass
     - pass
     - pass
   * - power at the workload, TT
     - 13.4 mW
     - 67.9 mW with the partitions
     - 15.2 mW
     - 76.6 mW with the partitions

Open items of release 1.3: the share of the top's DRC windows that
sign-off's draws read, and the partition-pin hold comparison. Both are in
``signoff/pending``.

Release 1.2
-----------

Release 1.2 brings the routed partition within its utilization target at
both speed grades, in the same outline and with the same pins, port budgets,
RTL and timing margins, and mends the findings of the review of release 1.1.
It is built from commit ``5e3848c``: ``make signoff`` and ``make signoff
GRADE=1066`` rebuild and sign off its two grades from a clean checkout.
Releases 1.0.1 and 1.1 are rebuilt the same way from commit ``d0326b2``.
The record of its runs is ``runs/2026-12-21_release_1.2.rst``.

What changed
~~~~~~~~~~~~

* The partition takes the kit's thin cells in synthesis and layout. The
  platform keeps them out to ease congestion; in the partition they route
  with no router violation and take the synthesized netlist from 1,894.8 to
  1,732.2 um2 with its SRAMs. The routed partition holds 53.3% of its core at
  937.5 MHz and 52.9% at 1,066.7 MHz, against 58.4% before and the target of
  52% within 3 points (``runs/2026-12-21_rob_bank_area.rst``).
* The partition's SRAM clock pins stay on the register tree, each SRAM clock
  gate hangs one level above the leaves, a leaf left without a sink goes,
  and the tree is built of BUFx8 and BUFx12f. The SRAM clocks no longer
  arrive after the registers that write them.
* The core is the outline frozen with the RTL, which the floorplan script
  now writes as it is. The floorplan check holds the core to it, and the
  placed and routed partition to 52% within 3 points.
* The partition's ``scan_in`` port buffers are kept from repair, and the
  top's scan plan bridges a long gap with several flops.
* The feed-through hold budget stays 0. Raising it to 40 ps took the
  partition to 52.6% but put 2,778 hold buffers into the top, whose global
  route then failed at ``u_bank3``.

Findings of the review of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The timed shift check reads the simulator's exit status, as the capture
  check does, through one reader of the bench's output.
* ``make sdf-probe`` shows that the simulator keeps the negative-limit
  checks it calls infeasible and applies their negative hold as 0; no result
  of the timed runs depends on it.
* The top's partition-hold stage names the four ``test_mode`` pins as the
  only pins without a hold check and stops on any other, and the hold
  budgets have one reader, whose values flat timing writes for the contract
  check.
* The integration notes state the separation that the block keeps between
  each SRAM's read and write clocks (150 ps), and ``make sram-clocks``
  measures it at every macro, corner and grade.

Figures
~~~~~~~

From the clean runs named in the README (layouts H and I):

.. list-table::
   :header-rows: 1

   * - figure
     - ``rob_bank``
     - ``moorea_rob``
     - ``rob_bank_1066``
     - ``moorea_rob_1066``
   * - sign-off
     - SIGNOFF PASS, release bars too
     - SIGNOFF PASS, release bars too
     - SIGNOFF PASS, release bars too
     - SIGNOFF PASS, release bars too
   * - setup at SS, hold at FF
     - +41.0, +10.4 ps
     - +102.8, +8.4 ps
     - +48.0, +9.8 ps
     - +46.5, +11.3 ps
   * - routed partition utilization
     - 53.3%
     -
     - 52.9%
     -
   * - power at the workload, TT
     - 13.5 mW
     - 67.7 mW with the partitions
     - 15.2 mW
     - 76.3 mW with the partitions

Open items of release 1.2: the share of the top's DRC windows that
sign-off's draws read, and the timed simulations on SDF, whose runs shift,
capture and run MBIST correctly at both grades but fail their own rules on
a few timing check violations and clamped negative delays. Both are in
``signoff/pending``, so the release is not signed off as a whole.

After release 1.1
-----------------

No change to the RTL, constraints, layouts or views. The project's own
checks grew:

* At-speed capture on SDF of the top's final netlist at SS and FF
  (``make sdf-sim``), compared bit for bit with the same bench run
  zero-delay.
* The hand-off read-back holds every clock-to-output arc of each level's
  timing views to be faster at TT than at SS and at FF than at TT, which a
  view written with several corners loaded would fail.
* The grade's design descriptions are generated from the 937.5 MHz ones and
  compared in CI.

Clean runs of both grades at the later commit named in the README rebuilt
the release's layouts bit for bit and signed them off again.

Release 1.1
-----------

Release 1.1 adds a 1,066.7 MHz speed grade (``clk`` at 0.9375 ns, one
eighth of the LPDDR5X-8533 data rate) to the 937.5 MHz grade, with the same
RTL, outline, pins, floorplan slot and port budgets. Its levels are
``rob_bank_1066`` and ``moorea_rob_1066``; ``make signoff GRADE=1066``
rebuilds and signs them off from a clean checkout, and ``make handoff
GRADE=1066`` builds their views under ``build/handoff_1066/``. Release 1.1
and release 1.0.1 are built from the same commit, named in the README.

What changed for the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~

* Both SDCs take the core clock's period from the grade, and the partition
  output budgets that follow the period are formulas of it (window outputs
  786 ps, other outputs toward the top 606 ps, scan out at speed 137 ps).
* The sign-off configurations of each grade include their locked limits
  and one shared part per level; each SRAM counts with 3.41 mW in the drop
  analysis, its 3 mW scaled with the access rate.
* The top's grid has M7 pairs every 2.7 um and 2 um straps on M8 and M9 at
  this grade, because the 937.5 MHz grid read 1.88% of drop on VDD with the
  grade's current against the top's 1.8% share.
* No RTL change, no threshold-voltage change and no timing exception: the
  placed trial showed no failing path that the tree and the flow's repair
  did not close (``runs/2026-12-21_grade_1066.rst``).

Figures of the grade
~~~~~~~~~~~~~~~~~~~~

From ``make signoff GRADE=1066`` on a clean checkout (layouts G), recorded
in the README and ``runs/2026-12-21_release_1.1.rst``.

.. list-table::
   :header-rows: 1

   * - figure
     - ``rob_bank_1066``
     - ``moorea_rob_1066``
   * - sign-off
     - SIGNOFF PASS, release bars too
     - SIGNOFF PASS, release bars too
   * - setup at SS, 0.9375 ns
     - +33.1 ps
     - +23.2 ps; flat +23.4 ps
   * - hold at FF
     - +10.0 ps
     - +10.2 ps; flat +10.1 ps
   * - static IR drop
     - 0.46%
     - 1.57%; 2.04% together
   * - power at the workload, TT
     - 15.5 mW
     - 77.6 mW with the partitions
   * - SLVT share
     - 1.6%
     - 3.0%

Release 1.0.1
-------------

Release 1.0.1 is the 937.5 MHz grade with the findings of the review of
release 1.0 mended, on new layouts (layouts F).

* The partition's hold budgets are a contract kept on both sides. The
  partition SDC lists them by group; the top's clock-tree stage gives each
  partition pin a minimum delay on top of the partition view's hold check,
  so that the top's repair delivers the budget; and flat timing fails where
  a group arrives earlier than its budget in any mode. On layout E the
  acknowledge and strobe groups had arrived 3.6 and 2.9 ps early; on
  layout F every group is at least 11.9 ps late enough.
* Flat timing counts the top's port budgets from the top's own registers,
  as the top's sign-off does, and no longer from the mean over both levels.
* The top's final netlist is simulated on SDF from the signed-off
  parasitics at SS and FF: every chain shifts with the routed delays and
  every timing check applied, and the TAP bench's MBIST runs pass.
* That run showed the register-file model returning the new word where the
  tree brings the read clock a ps after the write clock; the model now lands
  a write at the falling edge, as the specification's same-cycle rule needs,
  and the integration notes state the rule for the real macro.
* The README's figures name the clean run and the commit that made them.

Figures at 937.5 MHz, from ``make signoff`` on a clean checkout (layouts F):

.. list-table::
   :header-rows: 1

   * - figure
     - ``rob_bank``
     - ``moorea_rob``
   * - sign-off
     - SIGNOFF PASS, release bars too
     - SIGNOFF PASS, release bars too
   * - setup at SS, 1.0667 ns
     - +43.5 ps
     - +100.0 ps; flat +36.4 ps
   * - hold at FF
     - +10.3 ps
     - +11.6 ps; flat +11.1 ps
   * - static IR drop
     - 0.41%
     - 1.66%; 2.06% together
   * - power at the workload, TT
     - 13.6 mW
     - 68.3 mW with the partitions

Open items of both releases: the partition utilization target (58.4% against 52% at
both grades) and the share of the top's DRC windows that sign-off's
draws read, both in ``signoff/pending``.

Release 1.0
-----------

Release 1.0 is the distributed reorder buffer of the four-cluster core,
signed off at both levels on ASAP7 at 937.5 MHz: the partition
``rob_bank``, hardened once and placed four times, and the top
``moorea_rob`` in the shape of an L around the rename block, with its ten
128x64 register-file SRAMs, full scan in eight chains, MBIST started from
the TAP or over AHB, a 1149.1 TAP and an AHB-Lite slave. Its commit is
named in the README.

What it contains
~~~~~~~~~~~~~~~~

* The RTL of both levels, frozen at ``c358d98`` and changed once after the
  freeze, to put the TAP start request's reset synchronizer behind its own
  wrapper (design review case F).
* The constraints of both levels in four modes (``func``, ``shift``,
  ``capture``, ``mbist``), with the partition's port budgets, now with
  minimum input delays per input group.
* The layout flow of both levels, from RTL to the merged GDS, and
  ``make signoff``, which rebuilds both levels and signs them off from a
  clean checkout.
* The hand-off views, built by ``make handoff`` and listed in the
  integration notes: GDS of both levels, the top's LEF cut to the L, Liberty
  of both levels at SS, TT and FF, netlists, SPEF, SDC per level and mode,
  and the scan, TAP and MBIST description.
* The testbench, with the MBIST fault runs that fail each SRAM in turn, the
  reference model, and the project's own checks with their bad inputs.
* The specification, the interface page, the design review, the
  integration notes and the test-engineering page.

Figures
~~~~~~~

All figures come from ``make signoff`` on the final layouts (layout E),
recorded in ``runs/2026-12-21_make_signoff.rst``.

.. list-table::
   :header-rows: 1

   * - figure
     - ``rob_bank``
     - ``moorea_rob``
   * - sign-off
     - SIGNOFF PASS, release bars too
     - SIGNOFF PASS, release bars too
   * - setup at SS, 1.0667 ns
     - +42.1 ps
     - +105.1 ps
   * - hold at FF
     - +9.5 ps
     - +14.3 ps; flat +11.4 ps
   * - static IR drop
     - 0.41%
     - 1.65%; 2.06% together
   * - power at the workload, TT
     - 13.6 mW
     - 68.2 mW with the partitions
   * - die
     - 46.55 x 90.99 um
     - 224.15 x 219.78 um box, notch 25%
   * - cells, synthesized and placed
     - 9,854 and 12,605
     - 8,739 and 17,101
   * - coverage, lines and branches
     - 100% and 100%
     - 99.1% and 98.6%
   * - mutants caught
     - 26 of 30, 18 of 20
     - 27 of 30, 18 of 20

Known limits and open items
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The routed partition holds 58.3% of its core against the 52% target
  (within 3 points). About 900 hold buffers sit behind the feed-through
  inputs, whose minimum input delay of 0 is the top's own budget, and the
  port buffers and the clock tree add another 1.8 points.
* Sign-off's DRC reads a draw of windows of each die. Three draws read 42
  of the partition's 50 windows; nine draws read 248 of the top's
  506, because each draw repeats most of the windows read before. The
  rest of the top is checked by the router's own rule check and sign-off's
  routing check, which cover the whole die and report no violation.
* The SRAM macro has only a typical timing view and no layout, so the
  figures that rest on it are estimates, and DRC and LVS take it as its
  LEF pins.
* Five mutants survive the top's draw, one that needs a million flushes
  and four that no input sequence can show (specification, Known limits).
* The top's Liberty view leaves out exceptions given with ``-to`` or
  ``-through`` (the crossing bounds), so it may be tight for paths through
  a crossing.
* No simulation with unit delays or SDF was run on the final netlists;
  timing rests on sign-off and flat timing.
