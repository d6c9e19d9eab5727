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

**Status: not signed off.** The partition `rob_bank` has SIGNOFF PASS (commit
`8ff93e5`). The top `moorea_rob` passes 28 checks of its whole sign-off on
layout D (commit `5b80c57`) and fails one: static IR drop, 3.85% against
its 1.8% share once each partition counts at its own 13.71 mW (the whole run
read the partitions at 0 mW and reported 2.44% at an SRAM). Three attempts
at the drop are in `runs/2026-12-20_moorea_rob_ir.rst`; the best, 3.33%,
is not in the repository because its DRC was not seen to pass. `signoff/pending`
lists what is open; `runs/` has the records. The RTL is frozen at commit
`c358d98`.

## Targets and results

Each figure names the run that made it; the records are in `runs/`.
"Partition run" is the whole sign-off of `rob_bank` at `8ff93e5`
(`runs/signoff_rob_bank.txt`), "top run" the whole sign-off of `moorea_rob`
on layout D at `5b80c57` (`runs/signoff_moorea_rob.txt`), and "own checks"
the project's scripts on the same final files (`runs/2026-12-20_own_checks.rst`).

| target | specification | `rob_bank` | `moorea_rob` | run |
|---|---|---|---|---|
| clock at SS, 0.63 V, 100 C | 1.0667 ns, all four modes | setup +42.0 ps | setup +41.9 ps | partition run, top run |
| hold, FF and SS | no violation | +12.6 ps (FF) | +9.3 ps (FF), shift included; +3.4 ps flat | partition run, top run, own checks |
| throughput | 1 group drawn and 1 retired a cycle | 1000 and 1000 a kcycle | same bench | bench `+test=workload` |
| completion to pointer copy | at most 6 cycles | 5 register stages; 4 cycles to `freelist_retire_valid` | | bench, specification |
| gather loop (one cycle, far arm) | setup met at SS | | +217 ps from `u_bank1`, +297 ps from `u_bank2` | top run, flow report |
| port budgets, uncertainty 32/10 ps | dispatch 430, writeback 530, free list 430, flush 580, AHB 1,125, TAP 10 ns, scan 5 ns | derived budgets, sdc and slack pass | sdc and slack pass; flush +220.7 ps, free list +111 ps | top run, flow report |
| SLVT share | at most 28% of cells | 1.9% | 5.7% | own checks |
| partition utilization | 52% | 52.1% floorplanned, 59.6% routed: **miss** | | own checks |
| top channels | at most 12 um | | 6.2 um between partitions, 10.0 um along the notch | floorplan check |
| notch | a quarter of the box | | 25.0% | floorplan check |
| chain lengths | within 8 flops a level | 243 and 244 | 1,256 and 1,257 | floorplan check |
| scan hops | at most 25 um inside a level | 17.5 um | 20.7 um | own checks |
| scan shift, TAP, reset | every chain shifts; no control output unknown after reset | 8 of 8 chains | 8 of 8 chains; 74 of 74 outputs known | own checks |
| static IR drop at the workload | 0.6% partition, 1.8% top, 2.4% together | 0.41% | 3.85% with the partitions' power (2.44% in the top run, which read them at 0 mW): **miss** | partition run, top run, `--only power,ir` |
| SRAM power in the drop analysis | at least 3 mW each | 4.96 mW each | 3 mW added to each | partition run, top run |
| coverage | 90% of lines and branches | 100%, 100% | 99.1%, 98.6% | partition run, top run |
| mutants | 26 of 30 and 14 of 20 | 26 and 18 | 27 and 16 | partition run, top run |
| DRC, LVS, equivalence | clean | pass | pass | partition run, top run |
| cells | planned 10,000 and 8,700 (corrected) | 9,854 synthesized | 8,658 synthesized | partition run, top run |

Flat timing across the hierarchy (`make flat-timing`, both final netlists
with sign-off's parasitics, the partitions read per instance) passes in every
mode: setup +41.9 ps at SS, hold +3.4 ps at FF, gather loop +218.7 ps from
`u_bank1` and +310.1 ps from `u_bank2` (own checks record).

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
| `make ci` | lint, model self-test, lock, design, bench and mutants of both levels, both levels through placement with their checks, equivalence of the placed partition, early sign-off of both levels |
| `make final-rob_bank` | partition from RTL to routed GDS, DEF, SPEF and timing views |
| `make final-moorea_rob` | top from RTL to routed GDS merged with the partition's |
| `make signoff-rob_bank`, `make signoff-moorea_rob` | whole sign-off of each level |
| `make signoff` | both levels from RTL to GDS, their whole sign-off, then the project's own checks; not yet run end to end from a clean checkout (the levels were signed off stage by stage, see `runs/`) |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC into `build/handoff/` |
| `make scan-sim-rob_bank`, `make scan-sim-moorea_rob`, `make xcheck`, `make flat-timing`, `make check-targets` | the project's own checks on the final files |
| `make check-selftest` | each project check on its bad input, expecting the failure |
