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

**Status: release 1.2 at commit `5e3848c`: SIGNOFF PASS at both levels of
both speed grades, and the partition within its utilization target. The
release is not signed off as a whole, because the timed simulations on SDF
miss their own rules (see Open).** Release
1.2 brings the routed partition from 58.4% of its core to 53.3% (937.5 MHz)
and 52.9% (1,066.7 MHz) against the target of 52% within 3 points, in the
same outline and with the same pins, port budgets and RTL. The partition now
takes the kit's thin cells in synthesis and layout, keeps its SRAM clock
pins on the register tree with each SRAM clock gate one level up, and builds
its tree of BUFx8 and BUFx12f (`runs/2026-12-21_rob_bank_area.rst`). The
release also mends the findings of the review of release 1.1: the timed
shift check reads the simulator's exit status; a probe shows what the
simulator does with the negative-limit checks it calls infeasible
(`runs/2026-12-21_negative_limit_checks.rst`); the top's partition-hold stage
stops on any partition pin without a hold check but the four listed
`test_mode` pins, and the hold budgets have one reader; and the integration
notes state the separation between each SRAM's read and write clocks that
the block keeps (150 ps) with its measured figures (`make sram-clocks`).

The figures below come from two clean runs of commit `5e3848c`, side by
side with 4 threads each: `make signoff` (937.5 MHz, layouts H, 46
minutes) and `make signoff GRADE=1066` (1,066.7 MHz, layouts I, 46
minutes). Both rebuilt the DEFs on which the figures were recorded bit for
bit and gave SIGNOFF PASS at all four levels with the lock check, and all
four levels pass sign-off's release bars (`signoff run --release`,
`runs/2026-12-21_release_1.2.rst`). Every own check passed but the timed
simulations on SDF, which fail their own rules at both grades (see Open).
The RTL is as frozen at `c358d98` with the TAP start request's synchronizer wrapper
(design review case F).

Releases 1.0.1 and 1.1 are built from commit `d0326b2`: check it out, then
`make signoff` rebuilds release 1.0.1 (937.5 MHz, layouts F) and
`make signoff GRADE=1066` release 1.1 (1,066.7 MHz, layouts G), each from a
clean checkout.

Open, both in `signoff/pending`:

- Sign-off's sampled DRC reads 42 of 50 (84%) of each grade's partition
  windows over three draws, but under half of the top's over several draws
  (216 of 506 in seven draws on layout F), against the three quarters asked
  (`runs/2026-12-21_drc_windows.rst`).
- The timed simulations on SDF shift every chain, capture every bit at
  speed and run MBIST correctly at both grades, but fail their own rules.
  At 937.5 MHz the TAP bench's run counts one or two violations of the
  unconditional `SI` checks of `u_ahb.response_data[29]`, the first `clk`
  flop of chain 0 after the lockup latch out of the `hclk` segment, whose
  `SI` follows `u_ahb.state[0]` during the AHB reads while `scan_en` is 0.
  At 1,066.7 MHz the simulator clamps six negative delays of two thin
  cells (at most 0.68 ps) to 0 at FF, and the TAP's `tdo` flop
  shows a hold violation 29 to 59 ps after time 0, while the benches'
  inputs still settle (`runs/2026-12-21_release_1.2.rst`).

## Targets and results

Each figure names the run that made it; the records are in `runs/`.
"Sign-off" is the whole sign-off of each level in the clean run of its
grade at `5e3848c` (`runs/signoff_*.txt`), "own checks" the project's
scripts in the same run. Each cell gives the partition first, then the top.

| target | specification | 937.5 MHz (layouts H) | 1,066.7 MHz (layouts I) | run |
|---|---|---|---|---|
| clock at SS, 0.63 V, 100 C | 1.0667 ns and 0.9375 ns, all four modes | setup +41.0 ps; +102.8 ps | setup +48.0 ps; +46.5 ps | sign-off |
| hold, FF and SS | no violation | +10.4 ps; +8.4 ps (FF), shift included | +9.8 ps; +11.3 ps (FF) | sign-off |
| flat timing, both levels | every mode, setup and hold | setup +69.2 ps at SS, hold +10.5 ps at FF | setup +37.3 ps, hold +10.0 ps | own checks |
| partition hold budgets | the top's arrivals at or after them | every group met, the least by 8.4 ps (feed-through) | every group met, the least by 4.6 ps | own checks (flat timing) |
| throughput | 1 group drawn and 1 retired a cycle | 1000 and 1000 a kcycle | 1000 and 1000 a kcycle | bench `+test=workload` |
| completion to pointer copy | at most 6 cycles | 5 register stages; 4 cycles to `freelist_retire_valid` | the same RTL | bench, specification |
| gather loop (one cycle, far arm) | setup met at SS | +176.0 ps from `u_bank1`, +227.7 ps from `u_bank2` | +139.3 ps from `u_bank1`, +147.5 ps from `u_bank2` | own checks (flat timing) |
| port budgets, uncertainty 32/10 ps | dispatch 430, writeback 530, free list 430, flush 580, AHB 1,125, TAP 10 ns, scan 5 ns | sdc and slack pass at both levels | sdc and slack pass at both levels | sign-off |
| SLVT share | at most 28% of cells | 4.1%; 6.6% | 3.5%; 8.4% | own checks |
| partition utilization | 52% within 3 points | 53.3% routed | 52.9% routed | own checks |
| outline at RTL freeze | at most 4,240 and 49,300 um2 | 4,235 um2; 49,265 um2 | the same outline | sign-off |
| top channels, notch | at most 12 um; a quarter of the box | 6.2 um between partitions, 9.5 to 10.0 um along the notch; 25.0% | the same floorplan | floorplan check |
| chain lengths, scan hops | within 8 flops a level; at most 25 um | 243 and 244, 1,256 and 1,257; 18.3 um, 21.2 um | 243 and 244, 1,256 and 1,257; 18.8 um, 21.9 um | own checks |
| scan shift, TAP, MBIST, reset | every chain shifts; TAP and MBIST work; no control output unknown after reset | 8 of 8 chains each level, zero-delay and on SDF at SS and FF; capture at speed on SDF at SS and FF, 10,184 of 10,184 bits as zero-delay; TAP 35 of 35 checks, also on SDF, where 1 and 2 violations of an unconditional `SI` check count at `u_ahb.response_data[29]` (**open**); each SRAM named by its fail bit; 74 of 74 outputs known | the same runs at 0.9375 ns, with the same results; on SDF the runs fail on six clamped negative delays at FF and one hold violation of `tdo` at time 0 (**open**) | own checks, timed simulation and capture records |
| static IR drop at the workload | 0.6% partition, 1.8% top, 2.4% together | 0.41%; 1.63%; 2.04% together | 0.46%; 1.66%; 2.12% together | sign-off, own checks |
| SRAM power in the drop analysis | at least 3 mW each at 937.5 MHz, scaled with the access rate | 4.96 mW; 3.13 mW at least | 5.61 mW; 3.54 mW at least (floor 3.41 mW) | own checks |
| SRAM read and write clocks | within 150 ps of each other (integration notes) | 43.7 ps at most (SS) | 40.7 ps at most (SS) | own checks (`make sram-clocks`) |
| power at the workload, TT | no limit; SRAMs as above | 13.5 mW; 67.7 mW with the partitions | 15.2 mW; 76.3 mW with the partitions | sign-off |
| coverage | 90% of lines and branches | 100%, 100%; 99.1%, 98.3% | 100%, 100%; 99.1%, 98.0% | sign-off |
| mutants | 26 of 30 and 14 of 20 | 26 and 18; 27 and 18 | the same | sign-off |
| DRC, LVS, equivalence | clean | pass (DRC on a draw of windows, see Open) | pass | sign-off, DRC record |
| cells | planned 10,000 and 8,700 (corrected) | 9,401 and 8,770 synthesized | 9,437 and 8,687 synthesized | sign-off |

The 1,066.7 MHz grade's placed trial, its two layouts, the grid change
that its drop called for and its power are in
`runs/2026-12-21_grade_1066.rst`; the partition hold budgets as a contract
in `runs/2026-12-21_hold_budget_contract.rst`; the timed simulations in
`runs/2026-12-21_sdf_sim.rst` and `runs/2026-12-21_sdf_capture.rst`.

## Known limits

- The SRAM macro has only a typical timing view and no layout, so timing,
  power and IR figures that rest on it are estimates, and DRC and LVS take
  it as its LEF pins. The block relies on the macro returning the old word
  for a read of a word written in the same cycle, with its read and write
  clocks up to 150 ps apart (43.7 ps at most measured); the project's model lands a
  write at the falling edge of the write clock (integration notes).
- Sign-off's DRC reads a draw of windows of each layout. Three draws read
  42 of each grade's partition's 50 windows on layouts H and I, and nine
  draws read 248 of the top's 506 on layout E (seven draws with sign-off
  1.6d read 216 on layout F, the last four adding 12 or 13 each, and three
  read 157 on layout G), because each new draw repeats most of the windows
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
  paths, capture on `hclk` and `tck` is not simulated, and the simulator
  leaves 6 wires to the top's output ports unannotated without a reason
  (16 on the 1,066.7 MHz layout). It also calls about 9,900
  negative-limit checks infeasible in every run. These are the negative
  holds of `SE` falling on the scan flops, which it applies as 0, so their
  windows reach the clock edge; each flop's unconditional `SE` check already
  covers that window and no bench moves `SE` near an edge, so no result
  changes (`runs/2026-12-21_negative_limit_checks.rst`). Sign-off's modes
  hold `scan_en` by case analysis, so the `SE` pins are timed statically only
  in the layout flow, where `scan_en` is free.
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
| `make signoff` | the 937.5 MHz grade: both levels from RTL to GDS, their whole sign-off, then the project's own checks; 46 minutes with 4 threads from a clean checkout of `5e3848c`, failing at the end on the timed simulations alone |
| `make signoff GRADE=1066` | the same for the 1,066.7 MHz grade, in its own folders (`build/rob_bank_1066`, `build/moorea_rob_1066`); 46 minutes, failing at the end on the timed simulations alone |
| `make handoff` | every view of the integration notes into `build/handoff/` (`build/handoff_1066/` with `GRADE=1066`): GDS, LEF, Liberty per corner, netlists, SPEF, SDC per level and mode, scan and TAP description |
| `make handoff-readback` | each hand-off view read back in a clean session |
| `make scan-sim-rob_bank`, `make scan-sim-moorea_rob`, `make tap-sim`, `make mbist-faults-final`, `make sdf-write`, `make sdf-sim`, `make xcheck`, `make flat-timing`, `make sram-clocks`, `make check-targets` | the project's own checks on the final files (each takes `GRADE=1066`) |
| `make sdf-probe` | the simulator's treatment of negative-limit timing checks, on three scan flops |
| `make negative-delays`, `make negative-delays-selftest` | the cells whose delay tables go below 0 at SS, TT and FF and those each level may use, and a failure on any negative path delay in the timed runs' SDF; its bad inputs |
| `make port-cones`, `make drc-windows` | listings: logic ahead of each input's first register, windows read by sampled DRC runs |
| `make check-selftest` | each project check on its bad input, expecting the failure |
