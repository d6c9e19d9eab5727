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

**Status: release 1.3 at commit `14b5e14`: SIGNOFF PASS at both levels of
both speed grades, every own check of `make signoff` passing at both, and
spare cells in both levels for metal-only changes. One own comparison
stays open (see Open).** Release 1.3 puts sets of spare cells among the
logic of the partition and the top, each with two inverters, NAND, NOR,
AND-OR and OR-AND terms, an XOR, a buffer and a scan flop on the chains,
tied and kept from repair, so that every synthesized cell lies within
15 um of a whole set (`runs/2026-12-21_spare_cells.rst`). The timed
simulations on SDF now pass at both grades, each former failure mended at
its cause: the scan flops' unconditional `SI` checks act only while `SE` is
1, the thin AOI3 and OAI3 cells whose tied pins gave negative delays stay
out of the partition, the benches start their clocks a period after their
inputs, every violation counts from time 0, and every delay and wire of
the SDF is applied (`runs/2026-12-21_timed_sim_causes.rst`,
`runs/2026-12-21_negative_delays.rst`). The top's clock-tree stage now
counts each partition pin's hold budget at the pin's own clock transition
and from the midway clock arrival, with a minimum delay for each edge
(`runs/2026-12-21_feedthrough_hold.rst`).

The figures below come from two clean runs of commit `14b5e14`, side by
side with 4 threads each: `make signoff` (937.5 MHz, layouts J, 57
minutes) and `make signoff GRADE=1066` (1,066.7 MHz, layouts K, 57
minutes). Both rebuilt the DEFs on which the figures were recorded bit for
bit and passed as a whole, sign-off with the lock check at all four levels
and every own check, and all four levels pass sign-off's release bars
(`signoff run --release`, `runs/2026-12-21_release_1.3.rst`).
The RTL is as frozen at `c358d98` with the TAP start request's synchronizer wrapper
(design review case F).

Release 1.2 is rebuilt from commit `5e3848c` (layouts H and I), and
releases 1.0.1 and 1.1 from commit `d0326b2` (layouts F and G): check out
the commit, then `make signoff` rebuilds its 937.5 MHz release and `make
signoff GRADE=1066` its 1,066.7 MHz one, each from a clean checkout.

Open, both in `signoff/pending`:

- Sign-off's sampled DRC reads 42 of 50 (84%) of each grade's partition
  windows over three draws, but under half of the top's over several draws
  (216 of 506 in seven draws on layout F; 102 in the default draw of
  layout J), against the three quarters asked
  (`runs/2026-12-21_drc_windows.rst`).
- The top's clock-tree stage counts each partition pin's hold budget from
  the partition's timing view, and `make hold-view-compare` sets that count
  beside flat timing's. The two agree within the 2 ps asked on layouts H
  and I, but part by up to 2.3 ps at four groups of layout J and by 4.3 ps
  at the feed-through pins of layout K, because the top's leaf buffer at
  each partition clock pin is timed against the view's lumped clock pin
  (about 2 ps) and, at K, the port reference register is the one chosen at
  the clock tree (2.1 ps). The view-based count is the lower in every
  group, so the top repairs more than flat timing needs, and flat timing's
  hold contract passes at every group.

## Targets and results

Each figure names the run that made it; the records are in `runs/`.
"Sign-off" is the whole sign-off of each level in the clean run of its
grade at `14b5e14` (`runs/signoff_*.txt`), "own checks" the project's
scripts in the same run. Each cell gives the partition first, then the top.

| target | specification | 937.5 MHz (layouts J) | 1,066.7 MHz (layouts K) | run |
|---|---|---|---|---|
| clock at SS, 0.63 V, 100 C | 1.0667 ns and 0.9375 ns, all four modes | setup +39.8 ps; +100.1 ps | setup +23.6 ps; +37.0 ps | sign-off |
| hold, FF and SS | no violation | +10.3 ps; +8.3 ps (FF, shift) | +9.0 ps; +4.9 ps (FF, shift; +16.1 ps in `func`) | sign-off |
| flat timing, both levels | every mode, setup and hold | setup +99.2 ps at SS, hold +9.6 ps at FF | setup +36.1 ps, hold +7.2 ps | own checks |
| partition hold budgets | the top's arrivals at or after them | every group met, the least by 5.5 ps (feed-through) | every group met, the least by 4.6 ps | own checks (flat timing) |
| partition-pin hold count, view against flat | within 2 ps at every group | 2.1 to 2.3 ps apart at four groups (**open**) | 4.3 ps apart at the feed-through pins (**open**) | `make hold-view-compare` in the working checkout on the same layouts (`runs/2026-12-21_feedthrough_hold.rst`) |
| throughput | 1 group drawn and 1 retired a cycle | 1000 and 1000 a kcycle | 1000 and 1000 a kcycle | bench `+test=workload` |
| completion to pointer copy | at most 6 cycles | 5 register stages; 4 cycles to `freelist_retire_valid` | the same RTL | bench, specification |
| gather loop (one cycle, far arm) | setup met at SS | +180.4 ps from `u_bank1`, +252.6 ps from `u_bank2` | +85.6 ps from `u_bank1`, +78.7 ps from `u_bank2` | own checks (flat timing) |
| port budgets, uncertainty 32/10 ps | dispatch 430, writeback 530, free list 430, flush 580, AHB 1,125, TAP 10 ns, scan 5 ns | sdc and slack pass at both levels | sdc and slack pass at both levels | sign-off |
| SLVT share | at most 28% of cells | 3.1%; 5.3% | 4.5%; 5.2% | own checks |
| partition utilization | 52% within 3 points, at most 55.0% with spares | 54.7% routed | 54.7% routed | own checks |
| spare cells | every synthesized cell within about 15 um of a whole set, 1 to 2% of the cell area | 16 sets, 13.45 um, 1.40%; 31 sets, 13.60 um, 1.61% | 17 sets, 13.37 um, 1.49%; 28 sets, 14.12 um, 1.48% | own checks (`make check-spares`) |
| outline at RTL freeze | at most 4,240 and 49,300 um2 | 4,235 um2; 49,265 um2 | the same outline | sign-off |
| top channels, notch | at most 12 um; a quarter of the box | 6.2 um between partitions, 9.5 to 10.0 um along the notch; 25.0% | the same floorplan | floorplan check |
| chain lengths, scan hops | within 8 flops a level; at most 25 um | 245 and 246, 1,268; 20.3 um, 22.6 um | 245 and 246, 1,268 and 1,269; 16.4 um, 24.9 um | own checks |
| scan shift, TAP, MBIST, reset | every chain shifts; TAP and MBIST work; no control output unknown after reset | 8 of 8 chains each level, zero-delay and on SDF at SS and FF; capture at speed on SDF at SS and FF, 10,272 of 10,272 bits as zero-delay; TAP 35 of 35 checks, also on SDF; each SRAM named by its fail bit; 74 of 74 outputs known | the same runs at 0.9375 ns, with the same results (10,280 bits) | own checks, timed simulation and capture records |
| timed simulations on SDF | every cell, delay, wire and timing check applied; no violation, no clamped delay | 8 of 8 runs pass; 0 violations counted, 0 clamped, 0 wires unannotated | 8 of 8 runs pass; the same | own checks (`make sdf-sim`) |
| static IR drop at the workload | 0.6% partition, 1.8% top, 2.4% together | 0.41%; 1.64%; 2.05% together | 0.46%; 1.59%; 2.05% together | sign-off, own checks |
| SRAM power in the drop analysis | at least 3 mW each at 937.5 MHz, scaled with the access rate | 4.96 mW; 3.13 mW at least | 5.61 mW; 3.54 mW at least (floor 3.41 mW) | own checks |
| SRAM read and write clocks | within 150 ps of each other (integration notes) | 51.7 ps at most (SS) | 42.6 ps at most (SS) | own checks (`make sram-clocks`) |
| power at the workload, TT | no limit; SRAMs as above | 13.4 mW; 67.9 mW with the partitions | 15.2 mW; 76.6 mW with the partitions | sign-off |
| coverage | 90% of lines and branches | 100%, 100%; 99.1%, 98.3% | 100%, 100%; 99.1%, 98.0% | sign-off |
| mutants | 26 of 30 and 14 of 20 | 26 and 18; 27 and 18 | the same | sign-off |
| DRC, LVS, equivalence | clean | pass (DRC on a draw of windows, see Open) | pass | sign-off, DRC record |
| cells | planned 10,000 and 8,700 (corrected) | 9,953 and 8,765 synthesized | 10,018 and 8,591 synthesized | sign-off |

The 1,066.7 MHz grade's placed trial, its two layouts, the grid change
that its drop called for and its power are in
`runs/2026-12-21_grade_1066.rst`; the partition hold budgets as a contract
in `runs/2026-12-21_hold_budget_contract.rst`; the timed simulations in
`runs/2026-12-21_sdf_sim.rst`, `runs/2026-12-21_sdf_capture.rst` and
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
  read 157 on layout G; the default draw of layout J read 102), because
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
- The top holds 2,622 hold buffers on layout J and 3,334 on K (940 and
  1,156 on H and I). The partitions' rebuilt trees moved their clock
  arrival, and about a thousand feed-through pins, whose hold budget is
  0 ps, crossed their limit. The top routes with no violation and flat
  timing keeps every budget, but each picosecond of that balance moves
  hundreds of buffers (`runs/2026-12-21_spare_cells.rst`).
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
| `designs/` | design descriptions of the partition and of both levels of the 1,066.7 MHz grade (`design.json` is the 937.5 MHz top's); the grade's are generated from the 937.5 MHz ones by `scripts/grade_designs.py` (`make grade-designs`), and CI compares them |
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
| `make ci` | lint, model self-test, the grade's design descriptions against the 937.5 MHz ones, lock, design, bench, coverage and mutants of both levels, lock, design and bench of the 1,066.7 MHz grade's levels, both levels through placement with their checks, equivalence of the placed partition, early sign-off of both levels |
| `make final-rob_bank` | partition from RTL to routed GDS, DEF, SPEF and timing views |
| `make final-moorea_rob` | top from RTL to routed GDS merged with the partition's |
| `make signoff-rob_bank`, `make signoff-moorea_rob` | whole sign-off of each level |
| `make signoff` | the 937.5 MHz grade: both levels from RTL to GDS, their whole sign-off, then the project's own checks; 57 minutes with 4 threads from a clean checkout of `14b5e14` |
| `make signoff GRADE=1066` | the same for the 1,066.7 MHz grade, in its own folders (`build/rob_bank_1066`, `build/moorea_rob_1066`); 57 minutes |
| `make handoff` | every view of the integration notes into `build/handoff/` (`build/handoff_1066/` with `GRADE=1066`): GDS, LEF, Liberty per corner, netlists, SPEF, SDC per level and mode, scan and TAP description, spare-cell listing |
| `make handoff-readback` | each hand-off view read back in a clean session |
| `make scan-sim-rob_bank`, `make scan-sim-moorea_rob`, `make tap-sim`, `make mbist-faults-final`, `make sdf-write`, `make sdf-sim`, `make negative-delays`, `make xcheck`, `make flat-timing`, `make sram-clocks`, `make check-targets`, `make check-floorplan-routed`, `make check-spares` | the project's own checks on the final files, all run by `make signoff` (each takes `GRADE=1066`) |
| `make hold-view-compare`, `make hold-view-terms` | the top's partition-pin hold count against flat timing's, failing beyond 2 ps (open, see above), and the terms that part them |
| `make spares-pictures` | both routed levels with their spare cells marked |
| `make sdf-probe` | the simulator's treatment of negative-limit timing checks, on three scan flops |
| `make negative-delays-selftest` | the negative path delay check on its bad inputs (also run by `make check-selftest`) |
| `make port-cones`, `make drc-windows` | listings: logic ahead of each input's first register, windows read by sampled DRC runs |
| `make check-selftest` | each project check on its bad input, expecting the failure |
