Spare cells at both levels
==========================

Both levels now carry sets of spare cells, so that a later change of a gate
term or two, an inverted condition or one more register bit can be made in
metal only, next to the logic it changes. A stage of its own between
placement and scan stitching (``spares-rob_bank``, ``spares-moorea_rob``)
plans the sets on the placed DEF and the synthesized netlist
(``flow/spares_plan.py``), places them with their tie cells and clocks
(``flow/spares.tcl``, shared by both levels), legalizes, and saves
``spares/3_spares.odb``, from which stitching and the tree start. The
first sections describe trial builds with the spares alone. The layouts of
release 1.3, J (937.5 MHz) and K (1,066.7 MHz), also keep the thin AOI3 and
OAI3 cells out of the partition (``2026-12-21_negative_delays.rst``) and
take the top's new partition-pin hold target
(``2026-12-21_feedthrough_hold.rst``); their figures are in the section
"Layouts J and K". All runs used 4 threads.

Mix
---

A set must hold inversion, two- and three-input NAND and NOR, AND-OR and
OR-AND terms, an XOR, a buffer and a flop. We counted the synthesized cells
of each level by function. The partition is mostly inverting logic (1,277
inverters, 731 NAND2, 610 NOR5, 530 OAI22, 521 NOR2, 360 OAI21, 226 AOI31,
200 NOR3, 127 AOI22), and the top mostly AND-OR and OR-AND terms (2,404
inverters, 1,344 AO32, 267 OA331, 258 AND2, 242 OR2, 208 AO21, 186 OA22).
So the partition's set takes AOI22, OAI22 and OAI21 for its complex terms
and two each of INV, NAND2 and NOR2, and the top's set takes AO21 and OA21
with one NAND2 and one NOR2:

.. list-table::
   :header-rows: 1

   * - level
     - cells of a set
     - area of a set
   * - ``rob_bank``
     - 2 INVx1, 2 NAND2xp5, NAND3xp33, 2 NOR2xp33, NOR3xp33, AOI22xp5, OAI22xp5,
       OAI21xp5, XOR2xp5, BUFx4, SDFHx1, TIEHIx1, TIELOx1 (16 cells)
     - 1.400 um2
   * - ``moorea_rob``
     - 2 INVx1, NAND2xp5, NAND3xp33, NOR2xp33, NOR3xp33, AO21x1, OA21x2,
       XOR2xp5, BUFx4, SDFHx1, TIEHIx1, TIELOx1 (13 cells)
     - 1.225 um2

Every cell is RVT. The gates are x1 and thin (xp) sizes, as most of the
partition's netlist is, since a spare drives only a local net, and the thin
cells that the top's repair keeps out for congestion make no difference at
a dozen cells a set. A first top set of larger cells (AO32,
OA22, XOR2x2, NAND2x1 and the like, 1.75 um2) took 3.6% of the top's cells
(see Placement). AO32 is the top's most common gate, and an AO21 pair
stands in for it. BUFx4 drives a new net across a set's reach.
The flop is the scan flop of every other register (SDFHx1), so an ECO
register behaves like its neighbours in shift and capture.

Each gate input is tied through the set's own ``TIEHIx1`` or ``TIELOx1`` to
the value that leaves it without effect when only part of the gate is used:
1 on NAND and OAI inputs, 0 on NOR, AOI, AO, OA, XOR, inverter and buffer
inputs, and 0 on the flop's ``D``. The gate outputs are open. Gates, tie
cells and tie nets are dont_touch. The flop is not, because the tree builder
stops on a dont_touch sink. It takes the clock of its nearest register,
traced back through clock gates to the ungated root (``clk`` in the
partition, ``clk`` or ``hclk`` at the top), its ``SE`` from that register, and ``SI`` from its own
``QN`` until stitching takes it, as after the scan swap. The stitching of
both levels then takes the spare flops into the chains in placement order,
so they are tested by shift and an ECO that uses one needs no new scan
wiring. The test engineering page and the generated scan description say so.

Placement
---------

Candidate sites lie on a 1 um grid wherever synthesized cells are, so the
channels and edge rows that hold only tree, repair and port buffers get no
set. A site reaches a cell when the cell lies within 13.5 um of the far
corner of the set laid out in its two rows, which leaves 1.5 um of the
15 um to legalization. Legalization then moved cells by up to 1.0 and
1.8 um in the partition and 1.4 and 1.2 um at the top (937.5 and
1,066.7 MHz), and the measured distances below stay under 15 um, since the
far corner of the planned set lies beyond its farthest cell.
A greedy cover, which weighs cells that few sites reach more, then picks
sites, no two within 6 um. The cells of the completion window, writeback and
exception logic in the partition (instance prefixes ``u_window``,
``g_writeback``, ``writeback_valid``, ``u_exception``) and of the retire
logic, counters and AHB registers at the top (``u_retire``, ``u_counters``,
``u_ahb``) must be reached by two sets. Sets that others stand in for are
then dropped, and any two that one site can replace are merged. On the
placements of the time, the merge took the 937.5 MHz partition's plan from
20 to 15 sets and the top's from 33 to 27. The sets are planned from each
grade's own placement, so the grades differ in count.

The first plans reached 11 um from the set's centre, without the weights
and the merge, and gave the partition 22 sets (2.0% of its cells) and the
top 44 of the larger set (77 um2, 3.6%). The top's cells stand scattered
beyond its corner, along the notch channel and at the flush stage past
``u_bank1``, and some sets there reach under 30 cells.

Result
------

``make check-spares`` (``scripts/check_spares.py``) reads each final DEF
and the synthesized netlist. It checks that every set holds its whole mix,
every gate input is on its own set's tie net, no gate output is connected,
each tie net reaches only its set, and each flop's ``QN`` reaches only scan
inputs (through the hold buffers of the scan path). It then measures, for
every synthesized standard cell in the DEF, the distance from its centre to
the farthest cell of the nearest whole set, prints the largest and where,
and fails over 15.0 um. ``check-selftest`` sees it fail on the partition's
DEF without the cells of ``spare_01`` (``FAIL largest distance to a whole set
19.54 um``) and on the top's DEF with input C of ``spare_03_nand3`` taken off
its tie (``FAIL spare_03: spare_03_nand3/C is open``)::

    PASS largest distance to a whole set 13.32 um, from _09599_ at (34.61, 66.29) to spare_00 (limit 15.0 um)
    NOTE 15 sets, 15 whole, 240 cells of 16 kinds, 21.00 um2, 1.35% of 1553.0 um2 of standard cells; 9347 synthesized cells measured
    PASS largest distance to a whole set 14.72 um, from u_exception_store.offer_group[11]$_DFF_P_ at (134.92, 102.47) to spare_13 (limit 15.0 um)
    NOTE 29 sets, 29 whole, 377 cells of 13 kinds, 35.52 um2, 1.53% of 2321.0 um2 of standard cells; 8639 synthesized cells measured

.. list-table::
   :header-rows: 1

   * - level and grade
     - sets
     - cells (gates, flops, ties)
     - area
     - share of the level's cells
     - largest distance
   * - ``rob_bank``, 937.5 MHz
     - 15 (11 to reach every cell once)
     - 240 (195, 15, 30)
     - 21.00 um2
     - 1.35%
     - 13.32 um
   * - ``rob_bank``, 1,066.7 MHz
     - 18 (12)
     - 288 (234, 18, 36)
     - 25.19 um2
     - 1.61%
     - 13.91 um
   * - ``moorea_rob``, 937.5 MHz
     - 29 (25)
     - 377 (290, 29, 58)
     - 35.52 um2
     - 1.53%
     - 14.72 um
   * - ``moorea_rob``, 1,066.7 MHz
     - 37 (33)
     - 481 (370, 37, 74)
     - 45.31 um2
     - 1.87%
     - 13.75 um

The pictures ``rob_bank_spares.png``, ``moorea_rob_spares.png``,
``rob_bank_1066_spares.png`` and ``moorea_rob_1066_spares.png`` (``make
spares-pictures``) mark each spare cell and frame each set. The hand-off
views now hold ``spares/rob_bank_spares.tsv`` and
``spares/moorea_rob_spares.tsv`` with every spare cell, its cell, place,
orientation, tie net and a flop's clock net, for planning an ECO.

Layouts before and after
------------------------

Layouts H and I are those of release 1.2. Flow figures are the final stage
reports, sign-off figures its slack and placement checks.

.. list-table::
   :header-rows: 1

   * - figure
     - H, 937.5 MHz
     - trial, 937.5 MHz
     - I, 1,066.7 MHz
     - trial, 1,066.7 MHz
   * - partition routed (floorplan check)
     - 53.3%
     - 53.6%
     - 52.9%
     - 53.9%
   * - partition cell area
     - 1,540.3 um2
     - 1,553.0 um2
     - 1,523.0 um2
     - 1,561.7 um2
   * - partition setup SS, hold FF (flow)
     - +15.1, +10.5 ps
     - +24.2, +8.7 ps
     - +17.5, +10.0 ps
     - +10.5, +10.0 ps
   * - partition setup, hold (sign-off)
     - +41.0, +10.4 ps
     - +39.6, +9.1 ps
     - +48.0, +9.8 ps
     - +38.8, +9.9 ps
   * - top cells, cell area
     - 16,709, 2,125.4 um2
     - 18,774, 2,321.0 um2
     - 16,977, 2,158.5 um2
     - 19,780, 2,423.2 um2
   * - top hold buffers (tree, shift, route)
     - 940
     - 2,517
     - 1,156
     - 3,922
   * - top setup SS, hold FF (flow)
     - +87.0, +31.6 ps
     - +102.7, +41.3 ps
     - +49.1, +32.7 ps
     - +39.6, +33.8 ps
   * - top setup, hold (sign-off)
     - +102.8, +8.4 ps
     - +107.4, +13.2 ps
     - +46.5, +11.3 ps
     - +43.1, +1.8 ps (shift; +13.9 in func)
   * - flat timing, setup SS and hold FF
     - +69.2, +10.5 ps
     - +98.4, +8.7 ps
     - +37.3, +10.0 ps
     - +38.0, +4.1 ps (shift; +10.0 in func)
   * - least hold budget margin (feed-through)
     - 8.4 ps
     - 8.1 ps
     - 4.6 ps
     - 2.9 ps
   * - router violations, both levels
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - chains: partition segments, top chains
     - 243 to 244, 1,256 to 1,257
     - 245 to 246, 1,267 to 1,269
     - 243 to 244, 1,256 to 1,257
     - 246, 1,268 to 1,270
   * - longest scan hop, partition and top
     - 18.3, 21.2 um
     - 18.6, 21.3 um
     - 18.8, 21.9 um
     - 18.2, 20.7 um

The partition's worst hold at 937.5 MHz is now a spare flop's scan path,
``spare_08_flop`` to ``SI`` of ``g_writeback[2].data[7]``, 8.7 ps in the flow
and 9.1 ps at sign-off. The spare flop hangs on the ungated root, and its
successor behind the writeback clock gate is clocked 18 ps later at FF, so
repair held the path to its 10 ps margin and routing took 1.3 ps of it. The
flat shift hold of 4.1 ps at 1,066.7 MHz is the TAP's start request into its
``clk`` synchronizer (``u_tap.mbist_request`` to
``u_mbist_control.u_tap_request_sync.stage1``), which shift repairs to 20 ps
before routing. Sign-off reads the same path at +1.8 ps in shift at FF,
the top's worst hold at that grade (+11.3 ps on layout I). It takes seven
hold buffers there and no spare cell.

The top's cells grew by 196 and 265 um2, of which the spares are 36 and
45 um2. The rest are hold buffers at the partition pins. The tree stage
found 1,406 hold misses at FF (224 on layout H), nearly all on the
feed-through inputs, whose budget is 0 ps. To see whether the top's own
spares cause them, the 937.5 MHz top was built once more from the same
partition (the trial's) without its spare stage: its tree stage put in 1,430 hold
buffers and the top ended at 2,292.7 um2 with 9,606 buffers, against
2,321.0 um2 and 9,485 with its spares. The growth therefore comes with the
rebuilt partition. Its tree took the spare flops as 15 more sinks and came
out with its mean clock arrival at FF 7.6 ps earlier at 937.5 MHz (106.2
against 113.7 ps) and 8.6 ps later at 1,066.7 MHz (113.1 against
104.5 ps), which moves the hold checks that its view gives the feed-through
pins. At 937.5 MHz the top's tree then put its registers' mean arrival at
FF about 10 ps earlier (160.8 against 170.6 ps after the tree). The
feed-through inputs, timed from that mean, reach the partition pins about
as early as their budgets allow, so a shift of a few picoseconds in either
tree moves about a thousand pins across the limit.
The top still routes clean and keeps every hold budget in flat timing, but
the count is worth reading again with the partition pins' new hold target.

Checks
------

All on the trial layouts, each grade's final files:

.. list-table::
   :header-rows: 1

   * - check
     - 937.5 MHz
     - 1,066.7 MHz
   * - sign-off, partition
     - PASS (30 passed); PASS with the record renewed
     - FAIL on record alone (cell area 1,561.7 against the recorded
       1,523 um2); PASS with the record renewed
   * - sign-off, top
     - FAIL on record alone (cell area 2,321.0 against 2,125.4 um2, wire
       length 2% longer, 710 excepted endpoints against 692); PASS with the
       record renewed
     - FAIL on record (cell area, wire length, excepted endpoints) and on
       levels, which read the partition's first run; PASS with the record
       renewed
   * - ``make check-spares``
     - PASS, 13.32 and 14.72 um
     - PASS, 13.91 and 13.75 um
   * - ``make check-floorplan-routed``
     - PASS (0 failed)
     - PASS (0 failed)
   * - equivalence of the final partition netlist with the RTL (``run-equiv-rob_bank``)
     - PASS
     - PASS
   * - scan shift, both levels (``scan-sim-rob_bank``, ``scan-sim-moorea_rob``)
     - 8 of 8 chains each
     - 8 of 8 chains each
   * - TAP and MBIST (``tap-sim``, ``mbist-faults-final``)
     - 35 of 35 checks; 12 of 12 runs
     - 35 of 35 checks; 12 of 12 runs
   * - four-state reset on the final netlists (``xcheck-netlist``)
     - 74 of 74 outputs known
     - 74 of 74 outputs known
   * - flat timing and hold budgets (``flat-timing``)
     - PASS in every mode, 0 of 6 groups below budget
     - PASS in every mode, 0 of 6 groups below budget
   * - timed simulations on SDF (``sdf-sim``)
     - PASS, all eight runs
     - the runs at SS pass; those at FF fail as on layout I (see below)
   * - ``check-selftest``
     - every check fails on its bad input
     - stops at the capture bad input (see below)
   * - hand-off read-back (``handoff-readback``)
     - PASS, after the mend below
     - PASS
   * - hand-off views and scan description (``run-handoff``)
     - written; 29 top and 15 partition spare flops on the chains
     - written; 37 top and 18 partition spare flops on the chains

Sign-off's structure, equivalence, RTL comparison and gate simulation
passed with the spares in at both levels, with no entry for them. Its record
check compares the main figures with ``runs/signoff.csv``, and the cell
areas moved by more than 2%, so each level was run once more with
``--record`` (``SIGNOFF PASS`` at all four). The recorded figures were
later replaced by those of layouts J and K.

At 937.5 MHz the timed TAP bench no longer counts the ``SI`` violations at
``u_ahb.response_data[29]`` that stand open for layout H, because the
chains now run in another order there. The unconditional ``SI`` check that
fired while ``scan_en`` was 0 is unchanged, so the open row stays until a
layout shows why. At 1,066.7 MHz the runs at FF fail as on layout I: the
simulator clamps negative delays of two thin cells of the partition
(``_09784_``, ``AOI322xp5``, and ``_15525_``, ``OAI322xp33``, at most
0.53 ps) to 0, and ``u_tap.tdo`` shows a hold violation 16 to 31 ps after
time 0. No spare cell has a negative delay.

The capture bad input of ``check-selftest`` no longer failed on the trial layout,
since ``u_flush.hold_in[2]`` no longer takes a new value at the capture edge
there. It now slows the wire into ``u_exception_store.take_address[17]``,
which does, and fails chain 6 on that one bit.

Both grades' committed flow was run once more from RTL in a build of its
own, and gave the same DEFs and netlists of both levels bit for bit, and
the same GDS but for its time stamps.

The hand-off read-back failed on the netlists of both levels at first.
It looks up the net of each driver without parasitics to see whether
anything loads it, and a spare gate's output has no net, so the lookup
printed warnings, which fail it. It now counts a pin without a net as a
driver with no load, and passes (195 such drivers in the partition, and 306
at the top, of which 16 were there before).

``check-selftest`` at 1,066.7 MHz gets as far as the capture bad input,
which fails there on chain 3 rather than chain 6, since the slowed flop
sits in chain 3 at that grade; the spare bad inputs fail on the 1,066.7 MHz
DEFs too (``spare_01`` out: 15.70 um). The hand-off read-back passes at
both grades.

The top's scan plan still moves a few flops after the sets are placed (one
at each grade here, to shorten a hop), so a moved flop could end up out of
a set's reach. The check on the final DEF would show it; none did.

At the top, 28 spare flops are on ``clk`` and one on ``hclk`` at
937.5 MHz (36 and one at 1,066.7 MHz), and none is on ``tck``, since no set
lies nearest a TAP register. A register added to the TAP would take a
spare flop and move its clock pin to a ``tck`` leaf net, which the tree was
not balanced for.

Not checked: the release bars, and sign-off's DRC beyond its draw of
windows, as before. The next job's checks (sign-off's frozen check with
base layers, the equivalence against changed RTL and the GDS compared layer
by layer) need a change to make and were not tried.

Layouts J and K
---------------

The release's layouts were built at ``14b5e14`` (``make final-moorea_rob``
at both grades) and signed off with ``--record`` at all four levels
(``SIGNOFF PASS``). On them the top's spare stage first makes the scan
plan's moves (stitching with ``STITCH_MOVES_ONLY``) and plans the sets
around the flops where the chains want them, and the scan plan keeps every
spare flop beside its set. Both were added after the trials: on the first
build of K the bridge over the long hop beyond ``u_bank1`` had carried
``flush_port_pc[17]`` 19.9 um from the nearest set, and on the first build
of J it had carried ``spare_04``'s flop 9.5 um from the rest of its set.
``make check-spares`` on the final DEFs::

    PASS largest distance to a whole set 13.45 um, from u_status.written[19]$_SDFFE_PP0P_ at (16.50, 47.92) to spare_04 (limit 15.0 um)
    NOTE 16 sets, 16 whole, 256 cells of 16 kinds, 22.39 um2, 1.40% of 1596.2 um2 of standard cells; 9910 synthesized cells measured
    PASS largest distance to a whole set 13.60 um, from _15495_ at (71.17, 57.10) to spare_15 (limit 15.0 um)
    NOTE 31 sets, 31 whole, 403 cells of 13 kinds, 37.97 um2, 1.61% of 2353.3 um2 of standard cells; 8664 synthesized cells measured

.. list-table::
   :header-rows: 1

   * - level and grade
     - sets
     - cells (gates, flops, ties)
     - area
     - share of the level's cells
     - largest distance
   * - ``rob_bank``, 937.5 MHz (J)
     - 16
     - 256 (208, 16, 32)
     - 22.39 um2
     - 1.40%
     - 13.45 um
   * - ``rob_bank``, 1,066.7 MHz (K)
     - 17
     - 272 (221, 17, 34)
     - 23.79 um2
     - 1.49%
     - 13.37 um
   * - ``moorea_rob``, 937.5 MHz (J)
     - 31
     - 403 (310, 31, 62)
     - 37.97 um2
     - 1.61%
     - 13.60 um
   * - ``moorea_rob``, 1,066.7 MHz (K)
     - 28
     - 364 (280, 28, 56)
     - 34.29 um2
     - 1.48%
     - 14.12 um

.. list-table::
   :header-rows: 1

   * - figure
     - H (release 1.2)
     - J
     - I (release 1.2)
     - K
   * - partition routed (floorplan check)
     - 53.3%
     - 54.7%
     - 52.9%
     - 54.7%
   * - partition cell area (sign-off)
     - 1,540.3 um2
     - 1,596.2 um2
     - 1,523.0 um2
     - 1,593.5 um2
   * - partition setup, hold (sign-off)
     - +41.0, +10.4 ps
     - +39.8, +10.3 ps
     - +48.0, +9.8 ps
     - +23.6, +9.0 ps
   * - top cells, cell area (sign-off)
     - 16,709, 2,125.4 um2
     - 18,837, 2,353.3 um2
     - 16,977, 2,158.5 um2
     - 19,072, 2,311.4 um2
   * - top hold buffers (J and K: instances ``hold*`` of the final DEF; H and I: the release 1.2 record)
     - 940
     - 2,622
     - 1,156
     - 3,334
   * - top setup, hold (sign-off)
     - +102.8, +8.4 ps
     - +100.1, +8.3 ps (shift)
     - +46.5, +11.3 ps
     - +37.0, +4.9 ps (shift; +16.1 in func)
   * - least hold budget margin, flat timing (feed-through)
     - 8.4 ps
     - 5.5 ps
     - 4.6 ps
     - 4.6 ps
   * - chains: partition, top
     - 243 to 244, 1,256 to 1,257
     - 245 to 246, 1,268
     - 243 to 244, 1,256 to 1,257
     - 245 to 246, 1,268 to 1,269
   * - longest scan hop, partition and top
     - 18.3, 21.2 um
     - 20.3, 22.6 um
     - 18.8, 21.9 um
     - 16.4, 24.9 um

The routed partition stays under 55.0% at both grades, with the spares
(1.40% and 1.49% of its cells) and the thin AOI3 and OAI3 cells kept out
(about 1.5% more synthesized area). The top's hold buffers grew as in the
trials: the rebuilt partition's tree moved its clock arrival, and the
feed-through inputs, whose budget is 0 ps, crossed their hold limit at
about a thousand pins. The top still routes with no violation and keeps
every hold budget in flat timing. The top's longest hop at 1,066.7 MHz,
24.9 um, ends at ``spare_18_flop``.

On J and K every own check passes at both grades: scan shift, TAP, MBIST
fault runs, four-state reset, flat timing and the hold contract, the timed
simulations (all eight runs of each grade), the negative path delay check,
the SRAM clocks, the targets, the floorplan and the spare check. The
hand-off views hold the listing ``spares/rob_bank_spares.tsv`` and
``spares/moorea_rob_spares.tsv``, and the read-back passes 20 of 20 at both
grades.
