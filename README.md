# Moorea-ROB

Moorea-ROB is the distributed reorder buffer of a four-cluster core. Each
cluster keeps its micro-ops and their completion state in its own hardened
partition (`rob_bank`, placed four times), and a small top (`moorea_rob`) in
the corner of an L-shaped outline owns the 128-group sequence ring,
retirement, flush, an AHB-Lite slave, a 1149.1 TAP and memory BIST. One group
is dispatched and one retired in every cycle at 937.5 MHz on ASAP7 (SS,
0.63 V, 100 C). Ten 128x64 register-file SRAMs hold the micro-ops, the
group PCs and the exception records.

![routed top: two partitions in each arm, top logic and SRAMs in the corner](runs/moorea_rob.png)

**Status: release 1.5 at commit `0157068`: SIGNOFF PASS at all six levels
(both levels of release 1.4 and revision 2 of the top, at both speed
grades) and every own check of `make signoff` passing at both grades. One
target of the clock schedule stays open at 937.5 MHz (see Open).**
Release 1.5 adds revision 2 of the top, made in metal only on release 1.4's
routed tops from the spare sets: `MBIST_STATUS[16]` flags a start request
that was not taken, `STALLS` leaves out the cycles in which an MBIST run
holds `dispatch_ready` low, and the ID and IDCODE carry version 2. At each
grade 13 spare cells take 43 pin moves on 34 nets; no cell is added, moved
or resized, only the changed nets are routed, and the masks M1 to M7 and V1
to V6 change while the base layers, M8 and M9 stay as they are
(`runs/2026-12-22_revision_2.rst`). The RTL, model and test change is the
patch `eco/rev2.patch`, so the frozen sources still rebuild release 1.4.

Release 1.4 gave the boundary between the top and the partitions a stated
clock schedule: the top's clock-tree stage puts delay buffers in front of
its own branches until the partitions' registers lie 20 ps (FF) ahead of
the top's reference register, so that the 1,584 feed-through inputs meet
their hold budget without buffers (`runs/2026-12-22_clock_schedule.rst`).
The specification's Clocking section gives the schedule at both corners
(`runs/2026-12-22_schedule_at_ss.rst`).

The figures below come from two clean runs of commit `0157068`, side by
side with 4 threads each: `make signoff` (937.5 MHz, layouts L and revision
2 of L, 78 minutes) and `make signoff GRADE=1066` (1,066.7 MHz, layouts M
and revision 2 of M, 81 minutes). Both rebuilt release 1.4's DEFs bit for bit,
made revision 2's DEFs on which its figures were recorded, and passed as a
whole; all six levels pass sign-off's release bars (`signoff run
--release`, `runs/2026-12-22_release_1.5.rst`).

Release 1.4 is rebuilt from commit `bdbf993`, release 1.3 from `14b5e14`
(layouts J and K), release 1.2 from `5e3848c` (layouts H and I), and
releases 1.0.1 and 1.1 from `d0326b2` (layouts F and G): check out the
commit, then `make signoff` rebuilds its 937.5 MHz release and `make signoff
GRADE=1066` its 1,066.7 MHz one, each from a clean checkout.

Open, both in `signoff/pending`:

- Sign-off's sampled DRC reads 42 of 50 (84%) of each grade's partition
  windows over three draws, but under half of the top's over several draws
  (216 of 506 in seven draws on layout F; 102 in the default draws of
  layout L and of both revision-2 tops), against the three quarters asked
  (`runs/2026-12-21_drc_windows.rst`).
- With the schedule moved 8 ps either way on the same placement, the
  937.5 MHz top needs 322 (8 ps later) and 431 (8 ps earlier) hold buffers
  at partition pins, against 300 asked. The feed-through inputs need
  buffers once the partitions lie less than about 12 ps ahead, and the
  exception outputs into the top's exception store once they lie more than
  about 28 ps ahead, so no schedule keeps both within 300 over the 16 ps
  asked at this grade. The 1,066.7 MHz top keeps 44 and 293; flat timing's
  hold contract keeps its 5 ps at every group in all four cases.

## Targets and results

Each figure names the run that made it; the records are in `runs/`.
"Sign-off" is the whole sign-off of each level in the clean run of its
grade at `0157068` (`runs/signoff_*.txt`), which rebuilt release 1.4's layouts bit for bit, "own checks" the project's
scripts in the same run. Each cell gives the partition first, then the top.

| target | specification | 937.5 MHz (layouts L) | 1,066.7 MHz (layouts M) | run |
|---|---|---|---|---|
| clock at SS, 0.63 V, 100 C | 1.0667 ns and 0.9375 ns, all four modes | setup +54.4 ps; +95.8 ps | setup +53.8 ps; +33.8 ps | sign-off |
| hold, FF and SS | no violation | +10.7 ps; +14.1 ps | +10.7 ps; +14.4 ps | sign-off |
| flat timing, both levels | every mode, setup and hold; setup at least +15 ps | setup +42.1 ps at SS, hold +32.7 ps at SS and +10.8 ps at FF (inside the partitions) | setup +29.2 ps at SS, hold +28.3 ps at SS and +10.8 ps at FF (inside the partitions) | own checks |
| partition hold budgets | the top's arrivals at or after them, 5 ps over at every group | every group met, the least by 16.3 ps (feed-through) | every group met, the least by 21.5 ps (feed-through) | own checks (flat timing) |
| partition-pin hold count, view against flat | within 2 ps at every group | within 0.4 ps (0.6 ps at one pin) | within 0.2 ps (1.1 ps at one pin) | own checks (`make hold-view-compare`) |
| clock schedule | partitions' registers 20 ps (FF) ahead of the top's reference | 16.6 to 20.6 ps at FF, 19.8 to 24.0 ps at SS | 21.6 to 25.2 ps at FF, 22.7 to 26.6 ps at SS | the top's final stage report |
| top hold buffers | at most 300 at partition pins, 1,200 in all | 142; 737 (2,622 on layout J) | 167; 900 (3,334 on layout K) | own checks (`make hold-buffers`) |
| the same with the schedule moved 8 ps either way | at most 300 at partition pins both ways | 322 and 431 (**open**) | 44 and 293 | clock-schedule record, at `56c5034` |
| throughput | 1 group drawn and 1 retired a cycle | 1000 and 1000 a kcycle | 1000 and 1000 a kcycle | bench `+test=workload` |
| completion to pointer copy | at most 6 cycles | 5 register stages; 4 cycles to `freelist_retire_valid` | the same RTL | bench, specification |
| gather loop (one cycle, far arm) | setup met at SS | +269.0 ps from `u_bank1`, +311.9 ps from `u_bank2` | +123.9 ps from `u_bank1`, +166.9 ps from `u_bank2` | own checks (flat timing) |
| port budgets, uncertainty 32/10 ps | dispatch 430, writeback 530, free list 430, flush 580, AHB 1,125, TAP 10 ns, scan 5 ns | sdc and slack pass at both levels | sdc and slack pass at both levels | sign-off |
| SLVT share | at most 28% of cells | 1.0%; 4.8% | 2.4%; 3.8% | own checks |
| partition utilization | 52% within 3 points, at most 55.0% with spares | 54.2% routed | 54.3% routed | own checks |
| spare cells | every synthesized cell within about 15 um of a whole set, 1 to 2% of the cell area | 17 sets, 13.64 um, 1.51%; 28 sets, 14.10 um, 2.00% | 17 sets, 13.47 um, 1.51%; 30 sets, 14.04 um, 2.14% (over 2%, see Known limits) | own checks (`make check-spares`) |
| outline at RTL freeze | at most 4,240 and 49,300 um2 | 4,235 um2; 49,265 um2 | the same outline | sign-off |
| top channels, notch | at most 12 um; a quarter of the box | 6.2 um between partitions, 9.5 to 10.0 um along the notch; 25.0% | the same floorplan | floorplan check |
| chain lengths, scan hops | within 8 flops a level; at most 25 um | 245 and 246, 1,268 and 1,269; 16.6 um, 18.2 um | 245 and 246, 1,268 to 1,271; 16.8 um, 19.2 um | own checks |
| scan shift, TAP, MBIST, reset | every chain shifts; TAP and MBIST work; no control output unknown after reset | 8 of 8 chains each level, zero-delay and on SDF at SS and FF; capture at speed on SDF, 10,280 bits with none differing; TAP 35 of 35 checks, also on SDF; each SRAM named by its fail bit; 74 of 74 outputs known | the same runs at 0.9375 ns, with the same results (10,296 bits) | own checks, timed simulation and capture records |
| timed simulations on SDF | every cell, delay, wire and timing check applied; no violation, no clamped delay | every run passes | every run passes | own checks (`make sdf-sim`) |
| static IR drop at the workload | 0.6% partition, 1.8% top, 2.4% together | 0.41%; 1.63%; 2.03% together | 0.46%; 1.54%; 2.01% together | sign-off, own checks |
| SRAM power in the drop analysis | at least 3 mW each at 937.5 MHz, scaled with the access rate | 4.96 mW; 3.13 mW at least | 5.61 mW; 3.54 mW at least (floor 3.41 mW) | own checks |
| SRAM read and write clocks | within 150 ps of each other (integration notes) | 45.6 ps at most (SS) | 53.0 ps at most (SS) | own checks (`make sram-clocks`) |
| power at the workload, TT | no limit; SRAMs as above | 13.4 mW; 67.2 mW with the partitions | 15.2 mW; 76.3 mW with the partitions | sign-off |
| top cell area, routed wire | no limit | 2,097.8 um2, 169,640 um (2,353.3 um2 and 170,440 um on J) | 2,101.0 um2, 166,220 um (2,311.4 um2 and 168,524 um on K) | sign-off |
| coverage | 90% of lines and branches | 100%, 100%; 99.1%, 98.3% | 100%, 100%; 99.1%, 98.0% | sign-off |
| mutants | 26 of 30 and 14 of 20 | the bars pass at both levels | the same | sign-off |
| DRC, LVS, equivalence | clean | pass (DRC on a draw of windows, see Open) | pass | sign-off, DRC record |
| cells | planned 10,000 and 8,700 (corrected) | 9,988 and 8,816 synthesized | 9,987 and 8,717 synthesized | sign-off |

### Revision 2 of the top (release 1.5)

Sign-off is the whole sign-off of `moorea_rob_rev2` and
`moorea_rob_1066_rev2` in the clean runs at `0157068`, own checks the
`rev2-CHECK` steps of the same runs; release 1.4's figures are those above.

| target | specification | 937.5 MHz (revision 2 of L) | 1,066.7 MHz (revision 2 of M) | run |
|---|---|---|---|---|
| change in metal only | spare cells, no cell added, removed, moved or resized | 13 spare cells in 6 sets, 43 pins moved; 0 cells changed | 13 spare cells in 5 sets, 43 pins moved; 0 cells changed | sign-off (frozen), gate-level record |
| nets rerouted | at most those the record changes (34) | 34; 491 um of wire on them | 34; 542 um | sign-off (frozen), ECO stage |
| masks changed | base layers, M8 and M9 unchanged | M1 to M7, V1 to V6 | M1 to M7, V1 to V6 | own checks (`make rev2-gds-compare`) |
| clock at SS, all four modes | as release 1.4 | setup +95.8 ps (release 1.4 +95.8) | setup +33.9 ps (+33.8) | sign-off |
| hold, FF and SS | no violation | +14.1 ps (+14.1) | +14.4 ps (+14.4) | sign-off |
| flat timing, both levels | setup at least +15 ps; hold contract 5 ps at every group | setup +42.1 ps (+42.1); contract least 16.6 ps | setup +29.1 ps (+29.2); contract least 21.6 ps | own checks |
| new paths | each named, SS setup and FF hold | least setup +186.1 ps (`accept`), least hold +24.0 ps (busy-last flop) | least setup +30.7 ps (core reset), least hold +26.0 ps (busy-last flop) | own checks (flat timing, changed nets) |
| clock schedule | within 0.5 ps of release 1.4's | 0.2 ps at most | 0.1 ps at most | the ECO's final stage report |
| chains, timed simulations, TAP, reset | chains unchanged; every run passes; new IDCODE; flag known after reset | 1,268 and 1,269 flops; shift, capture and TAP on SDF at SS and FF pass; IDCODE 0x24D52001; `MBIST_STATUS` reads 0 after reset | the same | own checks |
| spare sets left | distance to a whole unused set (a figure) | 22 of 28 whole and unused, 37.15 um | 25 of 30, 31.70 um | own checks (`make rev2-check-spares`) |
| power at the workload, TT | no limit | 67.2 mW with the partitions (67.2) | 76.3 mW (76.3) | sign-off |
| bench, coverage, mutants | every run; 90%; 26 of 30 and 14 of 20 | 17 of 17 runs; 99.1% and 98.3%; 27 of 30 and 18 of 20 | 17 of 17; 99.1% and 98.1%; 27 of 30 and 18 of 20 | sign-off |

Revision 2's gate-level change, routing, masks and checks are in
`runs/2026-12-22_revision_2.rst`. The clock schedule, its terms, attempts and the runs with the schedule
moved are in `runs/2026-12-22_clock_schedule.rst`, and the partition's
setup at 1,066.7 MHz in `runs/2026-12-22_setup_1066.rst`. Earlier records:
the 1,066.7 MHz grade in `runs/2026-12-21_grade_1066.rst`; the partition
hold budgets as a contract in `runs/2026-12-21_hold_budget_contract.rst`;
the timed simulations in `runs/2026-12-21_sdf_sim.rst`,
`runs/2026-12-21_sdf_capture.rst` and
`runs/2026-12-21_timed_sim_causes.rst`; the spare cells in
`runs/2026-12-21_spare_cells.rst`.

## Known limits

- The SRAM macro has only a typical timing view and no layout, so timing,
  power and IR figures that rest on it are estimates, and DRC and LVS take
  it as its LEF pins. The block relies on the macro returning the old word
  for a read of a word written in the same cycle, with its read and write
  clocks up to 150 ps apart (51.7 ps at most measured); the project's model lands a
  write at the falling edge of the write clock (integration notes).
- Sign-off's DRC reads a draw of windows of each layout. Three draws read
  42 of each grade's partition's 50 windows on layouts H and I, and nine
  draws read 248 of the top's 506 on layout E (seven draws with sign-off
  1.6d read 216 on layout F, the last four adding 12 or 13 each, and three
  read 157 on layout G; the default draws of layouts J and L read 102), because
  each new draw repeats most of the windows
  read before (`runs/2026-12-21_drc_windows.rst`). The rest of the top is
  checked only by the router's own rule check and sign-off's routing check,
  both of which cover the whole die and report no violation.
- Five mutants survive the top's draw (the bars allow it). Bit 20 of the
  flush counter shows only after about a million flushes, which no bench
  run of a few microseconds reaches. No input sequence can show the other
  four. The exception flag beside its recorded flag in `rob_bank_window` is
  only read together with the recorded flag. The engine's element register
  after its last element is read only while the engine runs, and a start
  or a reset loads it first. The retire interlock of the walk in
  `rob_bank_release` matters only when a retire and a walk step arrive
  together, which the top never sends, since walk steps come only during a
  flush and a retire only outside one. The core reset of the counters'
  enable synchronizer changes two cycles after a core reset that hold no
  counted event (we read `DISPATCHED` and `STALLS` with `dispatch_valid`
  held high, with and without the mutant).
- The timed simulations shift one pattern from unknown flops, capture one
  random pattern on `clk` at speed, and run the TAP bench. One pattern
  toggles only 300 to 400 flops at the capture edge and not the critical
  paths, and capture on `hclk` and `tck` is not simulated. The simulator
  calls about 10,000 negative-limit checks infeasible in every run. These are the negative
  holds of `SE` falling on the scan flops, which it applies as 0, so their
  windows reach the clock edge; each flop's unconditional `SE` check already
  covers that window and no bench moves `SE` near an edge, so no result
  changes (`runs/2026-12-21_negative_limit_checks.rst`). Sign-off's modes
  hold `scan_en` by case analysis, so the `SE` pins are timed statically only
  in the layout flow, where `scan_en` is free.
- The spare gates are not tested until an ECO connects them, since their
  inputs are tied and their outputs open; the spare flops are on the chains
  and shift like any other. No spare flop sits on `tck`, because no set lies
  nearest a TAP register, so a register added to the TAP would move a spare
  flop's clock pin to a `tck` leaf net, which that tree was not balanced
  for.
- The top's spare sets take 2.14% of the 1,066.7 MHz top's cell area
  (2.00% at 937.5 MHz), over the 1 to 2% planned, since the sets became
  non-thin cells while the top's own cell area fell by a tenth with the
  clock schedule's fewer hold buffers. Every synthesized cell stays within
  15 um of a whole set.
- The clock schedule is set at FF. At SS the same tree puts the
  partitions 20 to 27 ps ahead, which the partition's budgets count as
  the FF figure, so the partition's input paths carry the difference
  against their margins; sign-off and flat timing time it as built.
- The event counters of the top are its worst setup paths at 1,066.7 MHz
  (+33.8 ps in sign-off), and the gather loop from `u_bank1` at that grade
  (+123.9 ps) stays under release 1.2's +139.3 ps; neither path lies at
  the boundary (`runs/2026-12-22_setup_1066.rst`).
- Revision 2 used the spare sets nearest the MBIST control, the ring and
  the AHB registers, so the largest distance from a synthesized cell to a
  whole unused set is now 37.15 and 31.70 um (15 um before); the unused
  cells of the used sets stay wired to their ties for a later change.
- Revision 2's bench cannot place a stall exactly in the cycle of a taken
  start or the second cycle after a run ends, since `dispatch_ready` is
  high there whenever a start can be taken; it stalls with a full ring just
  before and just after the run. A start refused during a flush is refused
  for the ring's count as well, since the count clears only as the flush
  ends, so the bench cannot tell the two conditions apart.
- Revision 2's sign-off compares the clock tree by its cells, places and
  sinks; that its wiring is release 1.4's rests on the DEF (every net but
  the 34 changed ones written as before) and the schedule's figures.
- The top's timing view leaves out the exceptions given with `-to` or
  `-through` (the crossing bounds), so it may be tight for paths through a
  crossing.

## Repository

| folder | contents |
|---|---|
| `doc/` | specification, interface (ports, registers, cycle rules), design review, integration notes, test engineering, release notes |
| `rtl/`, `macros/` | RTL, one module per file; behavioral model of the SRAM macro |
| `model/`, `tests/` | Python reference model; directed cases, bad inputs of the project's checks, planted faults |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC of each level, four modes (`func`, `shift`, `capture`, `mbist`) |
| `flow/` | floorplan, pins, power grid, scan, clock tree, routing and report hooks of each level; check and CI targets |
| `scripts/` | scan shift, TAP and MBIST simulations, four-state reset simulation, flat timing, floorplan and target checks, hand-off views and their read-back |
| `signoff/` | sign-off configuration of each level and grade (limits copied unchanged from the lock, `parts/` shared by both grades) and the open items |
| `designs/` | design descriptions of the partition and of both levels of the 1,066.7 MHz grade (`design.json` is the 937.5 MHz top's); the grade's are generated from the 937.5 MHz ones by `scripts/grade_designs.py` (`make grade-designs`), revision 2's from those and `eco/rev2.patch` by `scripts/revision_designs.py` (`make revision-designs`), and CI compares them |
| `eco/` | revision 2: the patch of RTL, model, bench and test sources, and the gate-level record of each grade |
| `runs/` | run table, run records, layout pictures and recorded sign-off figures |
| `tools/` | tool commands, versions, synthesis script, and which tool runs each step |

## Building

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, Verilator, Yosys, OpenROAD, KLayout and
Python 3, plus the team's synthesis, layout, simulation and equivalence
tools, whose names, versions and steps are in `tools/README.rst`. Everything generated
goes to `build/`.

Test command, which CI runs from a clean checkout:

    make ci

| target | what it does |
|---|---|
| `make lint` | Verilator lint of the RTL |
| `make ci` | lint, model self-test (also on revision 2's patched copy), the grade's and revision 2's design descriptions against the 937.5 MHz ones, lock, design, bench, coverage and mutants of both levels, lock, design and bench of the 1,066.7 MHz grade's levels, lock, design, bench and mutants of both revision-2 levels, both levels through placement with their checks, equivalence of the placed partition, early sign-off of both levels |
| `make final-rob_bank` | partition from RTL to routed GDS, DEF, SPEF and timing views |
| `make final-moorea_rob` | top from RTL to routed GDS merged with the partition's |
| `make signoff-rob_bank`, `make signoff-moorea_rob` | whole sign-off of each level |
| `make signoff` | the 937.5 MHz grade: both levels from RTL to GDS, their whole sign-off, then the project's own checks, then revision 2 of the top (ECO, sign-off, own checks); 78 minutes with 4 threads from a clean checkout of `0157068` |
| `make signoff GRADE=1066` | the same for the 1,066.7 MHz grade, in its own folders (`build/rob_bank_1066`, `build/moorea_rob_1066`, `build/moorea_rob_1066_rev2`); 81 minutes |
| `make handoff` | every view of the integration notes into `build/handoff/` (`build/handoff_1066/` with `GRADE=1066`): GDS, LEF, Liberty per corner, netlists, SPEF, SDC per level and mode, scan and TAP description, spare-cell listing |
| `make handoff-readback` | each hand-off view read back in a clean session |
| `make scan-sim-rob_bank`, `make scan-sim-moorea_rob`, `make tap-sim`, `make mbist-faults-final`, `make sdf-write`, `make sdf-sim`, `make negative-delays`, `make xcheck`, `make flat-timing`, `make sram-clocks`, `make check-targets`, `make check-floorplan-routed`, `make check-spares` | the project's own checks on the final files, all run by `make signoff` (each takes `GRADE=1066`) |
| `make hold-view-compare`, `make hold-view-terms`, `make hold-buffers` | the top's partition-pin hold count against flat timing's, failing beyond 2 ps (run by `make signoff`), the terms that part them, and every cell that the layout added on the partition-pin paths (the partition's own four times) and in all, by stage, group and cell kind, failing over 300 and 1,200 (run by `make signoff`) |
| `make schedule-shifts` | the top's clock schedule moved 8 ps either way from the stitched top in folders of its own (`build/moorea_rob_shift_p8`, `build/moorea_rob_shift_m8`), each with its added-cell count, flat timing and measured offsets |
| `make eco-moorea_rob`, `make synth-moorea_rob-rev2`, `make signoff-moorea_rob-rev2` | revision 2 of the top: the ECO on release 1.4's routed top, the patched RTL's synthesis, and its whole sign-off (each takes `GRADE=1066`) |
| `make rev2-CHECK` | any own check above on revision 2 (for example `make rev2-flat-timing`, `make rev2-run-handoff`, `make rev2-handoff-readback`); `make signoff` runs them all |
| `make gds-compare` | the masks of two GDS files layer by layer (`GDS_BEFORE`, `GDS_AFTER`), failing where base layers, M8 or M9 differ |
| `make rev2-sources` | the patched copy of the sources in `build/rev2/src` |
| `make spares-pictures` | both routed levels with their spare cells marked (with a record, the used ones) |
| `make sdf-probe` | the simulator's treatment of negative-limit timing checks, on three scan flops |
| `make negative-delays-selftest` | the negative path delay check on its bad inputs (also run by `make check-selftest`) |
| `make spares-selftest`, `make masks-selftest`, `make eco-selftest` | the spare check, the layer comparison and the ECO stage's wiring check on examples found in the grade's routed top (also run by `make check-selftest`) |
| `make port-cones`, `make drc-windows` | listings: logic ahead of each input's first register, windows read by sampled DRC runs |
| `make check-selftest` | each project check on its bad input, expecting the failure |
