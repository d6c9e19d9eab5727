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

**Status: release 1.0 at commit `a009b2e`, both levels signed off.**
`make signoff` ran from a clean checkout of `a009b2e` in 54 minutes with 4
threads: both levels were rebuilt to the final layouts (layout E), the
partition `rob_bank` and the top `moorea_rob` both have SIGNOFF PASS, and
every own check passes but the partition utilization target
(`runs/2026-12-21_make_signoff.rst`). The same run on `cb37d21`, the last
commit that changed a build input, gave the same DEFs and figures in 43
minutes. Both levels also pass sign-off's release bars on `a009b2e`
(`signoff run --release`, `runs/2026-12-21_release.rst`). `make handoff`
builds every view of the integration notes from a clean checkout, and each
view was read back (`runs/2026-12-21_handoff_views.rst`). The RTL was
frozen at `c358d98`; one change followed it, the TAP start request's
synchronizer wrapper of design review case F.

Open: the routed partition holds 58.3% of its core against the 52%
utilization target (within 3 points), with hold budgets per input group
taking it from 59.6% (`runs/2026-12-21_rob_bank_hold_budgets.rst`), and
sign-off's sampled DRC read 84% of the partition's windows but only about
half of the top's (248 of 506) over nine draws, against the three quarters asked
(`runs/2026-12-21_drc_windows.rst`). Both stand in `signoff/pending`.

## Targets and results

Each figure names the run that made it; the records are in `runs/`.
"Partition run" and "top run" are the whole sign-off of each level in
`make signoff` at `a009b2e` (`runs/signoff_rob_bank.txt`,
`runs/signoff_moorea_rob.txt`), and "own checks" the project's scripts in
the same run.

| target | specification | `rob_bank` | `moorea_rob` | run |
|---|---|---|---|---|
| clock at SS, 0.63 V, 100 C | 1.0667 ns, all four modes | setup +42.1 ps | setup +105.1 ps | partition run, top run |
| hold, FF and SS | no violation | +9.5 ps (FF) | +14.3 ps (FF), shift included; +11.4 ps flat | partition run, top run, own checks |
| throughput | 1 group drawn and 1 retired a cycle | 1000 and 1000 a kcycle | same bench | bench `+test=workload` |
| completion to pointer copy | at most 6 cycles | 5 register stages; 4 cycles to `freelist_retire_valid` | | bench, specification |
| gather loop (one cycle, far arm) | setup met at SS | | +264.6 ps from `u_bank1`, +226.3 ps from `u_bank2` | flow report of layout E |
| port budgets, uncertainty 32/10 ps | dispatch 430, writeback 530, free list 430, flush 580, AHB 1,125, TAP 10 ns, scan 5 ns | derived budgets, sdc and slack pass | sdc and slack pass; flush +216.1 ps, free list +124.2 ps | top run, flow report of layout E |
| SLVT share | at most 28% of cells | 1.4% | 3.7% | own checks |
| partition utilization | 52% | 52.1% floorplanned, 58.3% routed: **miss** | | own checks, hold-budget record |
| outline at RTL freeze | at most 4,240 and 49,300 um2 | 4,235 um2 | 49,265 um2 (224.15 x 219.78 um box) | partition run, top run |
| top channels | at most 12 um | | 6.2 um between partitions, 9.5 to 10.0 um along the notch | floorplan check |
| notch | a quarter of the box | | 25.0% | floorplan check |
| chain lengths | within 8 flops a level | 243 and 244 | 1,256 and 1,257 | floorplan check |
| scan hops | at most 25 um inside a level | 17.6 um | 23.7 um (lockup latches counted) | own checks |
| scan shift, TAP, MBIST, reset | every chain shifts; TAP and MBIST work; no control output unknown after reset | 8 of 8 chains | 8 of 8 chains; TAP 35 of 35 checks; each SRAM named by its fail bit; 74 of 74 outputs known | own checks, final-netlist record |
| static IR drop at the workload | 0.6% partition, 1.8% top, 2.4% together | 0.41% | 1.65% (VDD), 1.58% (VSS); 2.06% together | partition run, top run, own checks |
| SRAM power in the drop analysis | at least 3 mW each | 4.96 mW each | 3.13 mW at least | own checks |
| coverage | 90% of lines and branches | 100%, 100% | 99.1%, 98.6% | partition run, top run |
| mutants | 26 of 30 and 14 of 20 | 26 and 18 | 27 and 18 (27 and 16 at a release, where the extra bench does not count) | partition run, top run, release runs |
| DRC, LVS, equivalence | clean | pass (DRC on 42 of 50 windows over three draws) | pass (DRC on 248 of 506 windows over nine draws) | partition run, top run, DRC record |
| cells | planned 10,000 and 8,700 (corrected) | 9,854 synthesized | 8,739 synthesized | partition run, top run |

Flat timing across the hierarchy (`make flat-timing`, both final netlists
with the flow's parasitics, the partitions read per instance) passes in
every mode on layout E: setup +37.8 ps at SS, hold +11.4 ps at FF, gather
loop +267.4 ps from `u_bank1` and +229.2 ps from `u_bank2`. It also prints
the shortest arrival at each group of partition inputs, which the
partition's hold budgets rest on.

## Known limits

- The SRAM macro has only a typical timing view and no layout, so timing,
  power and IR figures that rest on it are estimates, and DRC and LVS take
  it as its LEF pins.
- Sign-off's DRC reads a draw of windows of each layout. Three draws read
  42 of the partition's 50 windows, and nine draws read 248 of the
  top's 506, because each new draw repeats most of the windows read before
  (`runs/2026-12-21_drc_windows.rst`). The rest of the top is checked only
  by the router's own rule check and sign-off's routing check, both of
  which cover the whole die and report no violation.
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
- The partition's minimum input budgets rest on the top's arrivals. On
  layout E the acknowledge and strobe groups arrive 3.6 and 2.9 ps below
  their budgets, inside the partition's 10 ps repair margin, and flat hold
  is +11.4 ps.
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
| `signoff/` | sign-off configuration of each level (limits copied unchanged from the lock) and the open items |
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
| `make ci` | lint, model self-test, lock, design, bench, coverage and mutants of both levels, both levels through placement with their checks, equivalence of the placed partition, early sign-off of both levels |
| `make final-rob_bank` | partition from RTL to routed GDS, DEF, SPEF and timing views |
| `make final-moorea_rob` | top from RTL to routed GDS merged with the partition's |
| `make signoff-rob_bank`, `make signoff-moorea_rob` | whole sign-off of each level |
| `make signoff` | both levels from RTL to GDS, their whole sign-off, then the project's own checks; 43 to 54 minutes with 4 threads from a clean checkout of `cb37d21` and `a009b2e`, failing at the end on the partition utilization target alone |
| `make handoff` | every view of the integration notes into `build/handoff/`: GDS, LEF, Liberty per corner, netlists, SPEF, SDC per level and mode, scan and TAP description |
| `make handoff-readback` | each hand-off view read back in a clean session |
| `make scan-sim-rob_bank`, `make scan-sim-moorea_rob`, `make tap-sim`, `make mbist-faults-final`, `make xcheck`, `make flat-timing`, `make check-targets` | the project's own checks on the final files |
| `make port-cones`, `make drc-windows` | listings: logic ahead of each input's first register, windows read by sampled DRC runs |
| `make check-selftest` | each project check on its bad input, expecting the failure |
