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

**Status: both levels signed off.** The partition `rob_bank` has SIGNOFF
PASS (commit `8ff93e5`), and the top `moorea_rob` has SIGNOFF PASS on
layout F with its dense power grid (commit `e7480b4`, recorded in
`runs/signoff.csv` at `80e7068`). One target outside sign-off is open: the
routed partition holds 59.6% of its core against the 52% utilization target,
because hold repair at its input ports adds about 1,500 buffers; three
attempts reached 57.5% at best (`runs/2026-12-20_rob_bank_utilization.rst`).
`make signoff` rebuilt both levels from a clean checkout of `80e7068` in
98 minutes with 4 threads; both sign-offs passed again and every own check
but the utilization target passed (`runs/2026-12-20_make_signoff.rst`).
`signoff/pending` lists what is open and `runs/` has the records. The RTL
is frozen at commit `c358d98`.

## Targets and results

Each figure names the run that made it; the records are in `runs/`.
"Partition run" is the whole sign-off of `rob_bank` at `8ff93e5`
(`runs/signoff_rob_bank.txt`), "top run" the whole sign-off of `moorea_rob`
on layout F at `e7480b4` (`runs/signoff_moorea_rob.txt`), and "own checks"
the project's scripts on the same final files (`runs/2026-12-20_own_checks.rst`
for the partition, `runs/2026-12-20_own_checks_dense_grid.rst` for the top
and flat timing).

| target | specification | `rob_bank` | `moorea_rob` | run |
|---|---|---|---|---|
| clock at SS, 0.63 V, 100 C | 1.0667 ns, all four modes | setup +42.0 ps | setup +42.8 ps | partition run, top run |
| hold, FF and SS | no violation | +12.6 ps (FF) | +11.1 ps (FF), shift included; +5.1 ps flat | partition run, top run, own checks |
| throughput | 1 group drawn and 1 retired a cycle | 1000 and 1000 a kcycle | same bench | bench `+test=workload` |
| completion to pointer copy | at most 6 cycles | 5 register stages; 4 cycles to `freelist_retire_valid` | | bench, specification |
| gather loop (one cycle, far arm) | setup met at SS | | +163.0 ps from `u_bank1`, +282.8 ps from `u_bank2` | flow report of layout F |
| port budgets, uncertainty 32/10 ps | dispatch 430, writeback 530, free list 430, flush 580, AHB 1,125, TAP 10 ns, scan 5 ns | derived budgets, sdc and slack pass | sdc and slack pass; flush +190.0 ps, free list +130.9 ps | top run, flow report of layout F |
| SLVT share | at most 28% of cells | 1.9% | 4.9% | own checks |
| partition utilization | 52% | 52.1% floorplanned, 59.6% routed: **miss** (57.5% at best in three attempts) | | own checks, utilization record |
| top channels | at most 12 um | | 6.2 um between partitions, 9.5 to 10.0 um along the notch | floorplan check |
| notch | a quarter of the box | | 25.0% | floorplan check |
| chain lengths | within 8 flops a level | 243 and 244 | 1,256 and 1,257 | floorplan check |
| scan hops | at most 25 um inside a level | 17.5 um | 20.1 um | own checks |
| scan shift, TAP, reset | every chain shifts; no control output unknown after reset | 8 of 8 chains | 8 of 8 chains; 74 of 74 outputs known | own checks |
| static IR drop at the workload | 0.6% partition, 1.8% top, 2.4% together | 0.41% | 1.66% (VDD), 1.59% (VSS); 2.07% together | partition run, top run, own checks |
| SRAM power in the drop analysis | at least 3 mW each | 4.96 mW each | 3 mW added to each | partition run, top run |
| coverage | 90% of lines and branches | 100%, 100% | 99.1%, 98.6% | partition run, top run |
| mutants | 26 of 30 and 14 of 20 | 26 and 18 | 27 and 16 | partition run, top run |
| DRC, LVS, equivalence | clean | pass | pass | partition run, top run |
| cells | planned 10,000 and 8,700 (corrected) | 9,854 synthesized | 8,658 synthesized | partition run, top run |

Flat timing across the hierarchy (`make flat-timing`, both final netlists
with sign-off's parasitics, the partitions read per instance) passes in every
mode on layout F: setup +44.8 ps at SS, hold +5.1 ps at FF, gather loop
+167.2 ps from `u_bank1` and +287.0 ps from `u_bank2` (own checks record of
the dense grid).

## Known limits

- The SRAM macro has only a typical timing view and no layout, so timing,
  power and IR figures that rest on it are estimates, and DRC and LVS take
  it as its LEF pins.
- Sign-off's DRC reads a random draw of windows of each layout (36 of the
  partition's 50, 102 of the top's 506), so the rest of each die is not
  checked by the deck.
- Seven mutants survive the top's draw (the bars allow it). Five sit in
  logic that no short test reaches or that the inputs cannot switch: bit 20
  of the flush counter, the exception flag beside its recorded flag in
  `rob_bank_window`, the engine's element register after its last element,
  the retire interlock of the walk in `rob_bank_release`, and the core
  reset of the counters' enable synchronizer. For the last one we read
  `DISPATCHED` and `STALLS` after a core reset with `dispatch_valid` held
  high; both matched with and without the mutant, so the two cycles that
  it changes after a core reset hold no event that the counters count. Two
  have no better test: the `busy` condition of the MBIST result registers, where
  one mutant leaves the fail bits at 0, which only a failing memory shows,
  and one sets the pass bit a cycle after the done bit, which the
  synchronized status reads do not resolve.
- `dispatch_valid` reaches the ring through a few gates before its
  register, and the TAP's reset synchronizer sits inside `rob_tap` rather
  than in its own wrapper.

## Repository

| folder | contents |
|---|---|
| `doc/` | specification, interface (ports, registers, cycle rules), design review, integration notes |
| `rtl/`, `macros/` | RTL, one module per file; behavioral model of the SRAM macro |
| `model/`, `tests/` | Python reference model; directed cases, bad inputs of the project's checks, planted faults |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC of each level, four modes (`func`, `shift`, `capture`, `mbist`) |
| `flow/` | floorplan, pins, power grid, scan, clock tree, routing and report hooks of each level; check and CI targets |
| `scripts/` | scan shift simulation, four-state reset simulation, flat timing, floorplan and target checks |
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
| `make signoff` | both levels from RTL to GDS, their whole sign-off, then the project's own checks; 98 minutes with 4 threads from a clean checkout of `80e7068`, failing at the end on the partition utilization target alone |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC into `build/handoff/` |
| `make scan-sim-rob_bank`, `make scan-sim-moorea_rob`, `make xcheck`, `make flat-timing`, `make check-targets` | the project's own checks on the final files |
| `make check-selftest` | each project check on its bad input, expecting the failure |
