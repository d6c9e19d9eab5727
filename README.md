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

**Status: release 1.1 and release 1.0.1 at commit `d0326b2`: both speed grades
signed off at both levels.** Release 1.1 adds a 1,066.7 MHz speed grade
(`rob_bank_1066`, `moorea_rob_1066`, 0.9375 ns) to the 937.5 MHz grade
(`rob_bank`, `moorea_rob`, 1.0667 ns), with the same RTL, outline, pins and
port budgets. Release 1.0.1 is the 937.5 MHz grade with the findings of the
review of release 1.0 mended (partition hold budgets held by the top and
checked by flat timing, flat timing counted as sign-off counts, timed
simulation on SDF, the SRAM model's same-cycle rule). Both releases are
built from the same commit, whose clean runs gave SIGNOFF PASS at all four
levels, and all four pass sign-off's release bars there
(`signoff run --release`).

Since the releases only the project's own checks have grown (at-speed
capture on SDF, the corner order of the timing views, the grade's design
descriptions generated). The figures below come from two clean runs of
commit `19b582a`, side by side with 4 threads each: `make signoff` (937.5
MHz, layouts F, 57 minutes) and `make signoff GRADE=1066` (1,066.7 MHz,
layouts G, 58 minutes). Both rebuilt the release's final DEFs bit for bit,
gave SIGNOFF PASS at all four levels with the lock check, and passed every
own check but the partition utilization target
(`runs/2026-12-21_release_1.1.rst`). The RTL was frozen at `c358d98`; the
TAP start request's synchronizer wrapper (design review case F) is the only
RTL change since, and the grade changed none.

Open: the routed partition holds 58.4% of its core at both grades
against the 52% utilization target (within 3 points)
(`runs/2026-12-21_rob_bank_hold_budgets.rst`), and sign-off's sampled DRC
read 84% of each grade's partition windows but under half of the top's
over several draws (216 of 506 in seven draws on layout F), against the
three quarters asked
(`runs/2026-12-21_drc_windows.rst`). Both stand in `signoff/pending`.

## Targets and results

Each figure names the run that made it; the records are in `runs/`.
"Sign-off" is the whole sign-off of each level in the clean run of its
grade at `19b582a` (`runs/signoff_*.txt`), "own checks" the project's scripts
in the same run. Each cell gives the partition first, then the top.

| target | specification | 937.5 MHz (layouts F) | 1,066.7 MHz (layouts G) | run |
|---|---|---|---|---|
| clock at SS, 0.63 V, 100 C | 1.0667 ns and 0.9375 ns, all four modes | setup +43.5 ps; +100.0 ps | setup +33.1 ps; +23.2 ps | sign-off |
| hold, FF and SS | no violation | +10.3 ps; +11.6 ps (FF), shift included | +10.0 ps; +10.2 ps (FF) | sign-off |
| flat timing, both levels | every mode, setup and hold | setup +36.4 ps at SS, hold +11.1 ps at FF | setup +23.4 ps, hold +10.1 ps | own checks |
| partition hold budgets | the top's arrivals at or after them | every group met, the least by 11.9 ps (feed-through) | every group met, the least by 13.3 ps | own checks (flat timing) |
| throughput | 1 group drawn and 1 retired a cycle | 1000 and 1000 a kcycle | 1000 and 1000 a kcycle | bench `+test=workload` |
| completion to pointer copy | at most 6 cycles | 5 register stages; 4 cycles to `freelist_retire_valid` | the same RTL | bench, specification |
| gather loop (one cycle, far arm) | setup met at SS | +152.2 ps from `u_bank1`, +277.3 ps from `u_bank2` | +85.3 ps from `u_bank1`, +84.5 ps from `u_bank2` | own checks (flat timing) |
| port budgets, uncertainty 32/10 ps | dispatch 430, writeback 530, free list 430, flush 580, AHB 1,125, TAP 10 ns, scan 5 ns | sdc and slack pass at both levels | sdc and slack pass at both levels | sign-off |
| SLVT share | at most 28% of cells | 1.5%; 4.7% | 1.6%; 3.0% | own checks |
| partition utilization | 52% | 58.4% routed: **miss** | 58.4% routed: **miss** | own checks |
| outline at RTL freeze | at most 4,240 and 49,300 um2 | 4,235 um2; 49,265 um2 | the same outline | sign-off |
| top channels, notch | at most 12 um; a quarter of the box | 6.2 um between partitions, 9.5 to 10.0 um along the notch; 25.0% | the same floorplan | floorplan check |
| chain lengths, scan hops | within 8 flops a level; at most 25 um | 243 and 244, 1,256 and 1,257; 17.6 um, 21.5 um | 243 and 244, 1,256 and 1,257; 15.4 um, 19.8 um | own checks |
| scan shift, TAP, MBIST, reset | every chain shifts; TAP and MBIST work; no control output unknown after reset | 8 of 8 chains each level, zero-delay and on SDF at SS and FF; capture at speed on SDF at SS and FF, 10,184 of 10,184 bits as zero-delay; TAP 35 of 35 checks, also on SDF; each SRAM named by its fail bit; 74 of 74 outputs known | the same runs at 0.9375 ns | own checks, timed simulation and capture records |
| static IR drop at the workload | 0.6% partition, 1.8% top, 2.4% together | 0.41%; 1.66% (VDD), 1.58% (VSS); 2.06% together | 0.46%; 1.57% (VDD), 1.43% (VSS); 2.04% together | sign-off, own checks |
| SRAM power in the drop analysis | at least 3 mW each at 937.5 MHz, scaled with the access rate | 4.96 mW; 3.13 mW at least | 5.62 mW; 3.54 mW at least (floor 3.41 mW) | own checks |
| power at the workload, TT | no limit; SRAMs as above | 13.6 mW; 68.3 mW with the partitions | 15.5 mW; 77.6 mW | sign-off |
| coverage | 90% of lines and branches | 100%, 100%; 99.1%, 98.3% | 100%, 100%; 99.1%, 98.0% | sign-off |
| mutants | 26 of 30 and 14 of 20 | 26 and 18; 27 and 18 (27 and 16 under the release bars, where the extra bench does not count) | the same | sign-off, release runs |
| DRC, LVS, equivalence | clean | pass (DRC on a draw of windows, see Open) | pass | sign-off, DRC record |
| cells | planned 10,000 and 8,700 (corrected) | 9,854 and 8,753 synthesized | 9,803 and 8,907 synthesized | sign-off |

The 1,066.7 MHz grade's placed trial, its two layouts, the grid change
that its drop called for and its power are in
`runs/2026-12-21_grade_1066.rst`; the partition hold budgets as a contract
in `runs/2026-12-21_hold_budget_contract.rst`; the timed simulations in
`runs/2026-12-21_sdf_sim.rst` and `runs/2026-12-21_sdf_capture.rst`.

## Known limits

- The SRAM macro has only a typical timing view and no layout, so timing,
  power and IR figures that rest on it are estimates, and DRC and LVS take
  it as its LEF pins. The block relies on the macro returning the old word
  for a read of a word written in the same cycle; the project's model lands
  a write at the falling edge of the write clock to keep that rule under the
  tree's skew (integration notes).
- Sign-off's DRC reads a draw of windows of each layout. Three draws read
  42 of the 937.5 MHz partition's 50 windows, and nine draws read 248 of the
  top's 506 on layout E (seven draws with sign-off 1.6d read 216 on layout F,
  the last four adding 12 or 13 each, and three read 157 on layout G),
  because each new draw repeats most of the windows read before
  (`runs/2026-12-21_drc_windows.rst`). The rest of the top is checked only
  by the router's own rule check and sign-off's routing check, both of
  which cover the whole die and report no violation. Three draws read 42
  of the 1,066.7 MHz partition's 50 windows too.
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
  paths, capture on `hclk` and `tck` is not simulated, and the simulator
  leaves 6 wires to the top's output ports unannotated without a reason
  (16 on the 1,066.7 MHz layout). It also calls about 9,900 of the
  negative-limit checks infeasible in every run, without saying how it
  treats them.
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
| `make signoff` | the 937.5 MHz grade: both levels from RTL to GDS, their whole sign-off, then the project's own checks; 57 minutes with 4 threads from a clean checkout of `19b582a`, failing at the end on the partition utilization target alone |
| `make signoff GRADE=1066` | the same for the 1,066.7 MHz grade, in its own folders (`build/rob_bank_1066`, `build/moorea_rob_1066`); 58 minutes |
| `make handoff` | every view of the integration notes into `build/handoff/` (`build/handoff_1066/` with `GRADE=1066`): GDS, LEF, Liberty per corner, netlists, SPEF, SDC per level and mode, scan and TAP description |
| `make handoff-readback` | each hand-off view read back in a clean session |
| `make scan-sim-rob_bank`, `make scan-sim-moorea_rob`, `make tap-sim`, `make mbist-faults-final`, `make sdf-write`, `make sdf-sim`, `make xcheck`, `make flat-timing`, `make check-targets` | the project's own checks on the final files (each takes `GRADE=1066`) |
| `make port-cones`, `make drc-windows` | listings: logic ahead of each input's first register, windows read by sampled DRC runs |
| `make check-selftest` | each project check on its bad input, expecting the failure |
