# Moorea-ROB

Moorea-ROB is the distributed reorder buffer of a four-cluster core. Each
cluster keeps its micro-ops and their completion state in its own hardened
partition (`rob_bank`, placed four times), and a small top (`moorea_rob`) in
the corner of an L-shaped outline owns the 128-group sequence ring,
retirement, flush, an AHB-Lite slave, a 1149.1 TAP and memory BIST. One group
is dispatched and one retired in every cycle at 937.5 MHz on ASAP7 (SS,
0.63 V, 100 C), and a second speed grade runs at 1,066.7 MHz. Ten 128x64
register-file SRAMs hold the micro-ops, the group PCs and the exception
records.

![routed top: two partitions in each arm, top logic and SRAMs in the corner](runs/moorea_rob.png)

**Status: release 2.2, layouts P (937.5 MHz) and Q (1,066.7 MHz), built
from commit `a41cc65` by a clean `make signoff` and `make signoff
GRADE=1066` with the figures below.** Release 2.2 corrects two sentences of
the interface page and adds bench cases for the mutants that a legal input
can reach, and changes no RTL, constraint or layout script, so P and Q are
release 2.1's layouts rebuilt with the same figures. Both clean runs exited
0: SIGNOFF PASS at all four levels and every own check of `make signoff`
passed at both grades. `signoff run --release` passes at both tops and
fails at both partitions on the mutant bar alone. Three items stay in
`signoff/pending` (a `tool:` row and two schedule targets missed after
three attempts). All of it is under Open. The release notes say what
changed, and `runs/2026-12-23_release_2.2.rst` how.

## Targets and results

Each figure names the run that made it; the records are in `runs/`.
"Sign-off" is the whole sign-off of each level of P and Q in the clean
runs of `a41cc65` (`runs/signoff_*.txt`), and "own checks" the project's
scripts in the same runs. Each cell gives the partition first, then the
top.

| target | specification | 937.5 MHz (layouts P) | 1,066.7 MHz (layouts Q) | run |
|---|---|---|---|---|
| clock at SS, 0.63 V, 100 C | 1.0667 ns and 0.9375 ns, all four modes | setup +47.5 ps; +62.1 ps | setup +23.7 ps; +33.3 ps | sign-off |
| hold, FF and SS | no violation | +10.2 ps; +13.8 ps | +10.2 ps; +11.2 ps | sign-off |
| flat timing, both levels | every mode, setup and hold; setup at least +15 ps | setup +48.3 ps at SS, hold +29.0 ps at SS and +10.4 ps at FF | setup +34.0 ps at SS, hold +28.8 ps at SS and +10.2 ps at FF | own checks |
| partition hold budgets | the top's arrivals at or after them, 5 ps over at every group | every group met, the least by 14.2 ps (feed-through) | every group met, the least by 14.3 ps (feed-through) | own checks (flat timing) |
| partition-pin hold count, view against flat | within 2 ps at every group | within 0.4 ps (4.3 ps at one pin) | within 0.1 ps (5.0 ps at one pin) | own checks (`make hold-view-compare`) |
| clock schedule | partitions' registers 20 ps (FF) ahead of the top's reference; at SS within the budgets' terms, 9 to 45 ps | 14.5 to 22.7 ps at FF (mean 18.9), 34.4 to 42.9 ps at SS | 11.6 to 19.5 ps at FF (**open**, mean 15.5), 30.9 to 39.1 ps at SS | flat timing |
| top hold cells | at most 300 at partition pins, 1,200 in all | hold cells 73; 999 (8,318 cells added after synthesis on partition-pin paths, the partition's four times) | 94; 1,057 (7,817) | own checks (`make hold-buffers`) |
| the same with the schedule moved 8 ps either way | at most 300 cells added on partition-pin paths both ways | not run on P (layout N: +110 and +1,469, **open**) | not run on Q (layout O: -56 and +64) | `make schedule-shifts` |
| throughput | 1 group drawn and 1 retired a cycle | 1000 and 1000 a kcycle; 1,000 and 1,000 with every group retiring 128 cycles after its draw | the same RTL | bench `+test=workload`, `+test=ring` |
| completion to pointer copy | at most 6 cycles | 5 register stages; 4 cycles to `freelist_retire_valid` | the same RTL | bench, specification |
| gather loop (one cycle, far arm) | setup met at SS | +226.6 ps from `u_bank1` | +68.2 ps from `u_bank1` | own checks (flat timing) |
| port budgets, uncertainty 32/10 ps | dispatch 430, writeback 530, free list 430, flush 580, AHB 1,125 (`hresetn` included), TAP 10 ns, scan 5 ns | sdc and slack pass at both levels | sdc and slack pass at both levels | sign-off |
| SLVT share | at most 28% of cells | 2.0%; 4.5% | 6.4%; 5.2% | own checks |
| partition utilization | 52% within 3 points, at most 55.0% with spares | 54.7% routed (55.3% in sign-off's count) | 54.7% routed (55.3% in sign-off's count) | own checks |
| spare cells | every synthesized cell within about 15 um of a whole set, 1 to 2% of the cell area | 17 sets, 13.66 um, 1.49%; 31 sets, 14.21 um, 1.46% | 16 sets, 13.45 um, 1.40%; 26 sets, 13.89 um, 1.24% | own checks (`make check-spares`) |
| outline at RTL freeze | at most 4,240 and 49,300 um2 | 4,235 um2; 49,265 um2 | the same outline | sign-off |
| top channels, notch | at most 12 um; a quarter of the box | 6.2 um between partitions, 9.5 to 10.0 um along the notch; 25.0% | the same floorplan | floorplan check |
| chain lengths, scan hops | within 8 flops a level; at most 25 um | 238 and 239, 1,242 to 1,244; 20.2 um, 20.1 um | 238 and 239, 1,242 to 1,244; 17.4 um, 23.2 um | own checks |
| scan shift, TAP, MBIST, reset | every chain shifts; TAP and MBIST work; IDCODE 0x24D52001; no control output unknown after reset | 8 of 8 chains each level, zero-delay and on SDF at SS and FF; capture at speed on SDF; TAP checks pass, also on SDF; MBIST fault runs pass; no control output unknown after reset | the same runs at 0.9375 ns, with the same results | own checks, timed simulation |
| timed simulations on SDF | every cell, delay, wire and timing check applied; no violation, no clamped delay | every run passes | every run passes | own checks (`make sdf-sim`) |
| static IR drop at the workload | 0.6% partition, 1.8% top, 2.4% together | 0.41%; 1.63%; 2.03% together | 0.46%; 1.53%; 1.99% together | sign-off, own checks |
| SRAM power in the drop analysis | at least 3 mW each at 937.5 MHz, scaled with the access rate | 4.96 mW; 3.13 mW at least | 5.61 mW; 3.54 mW at least (floor 3.41 mW) | own checks |
| SRAM read and write clocks | within 150 ps of each other (integration notes) | 50.0 ps at most | 50.1 ps at most | own checks (`make sram-clocks`) |
| power at the workload, TT | no limit; SRAMs as above | 13.4 mW; 67.6 mW with the partitions | 15.1 mW; 76.1 mW with the partitions | sign-off |
| top cell area, routed wire | no limit | 2,160.3 um2, 173,357 um | 2,146.4 um2, 171,715 um | sign-off |
| coverage | 90% of lines and branches | 100%, 100%; 99.2%, 98.5% | 100%, 100%; 99.2%, 98.2% | sign-off |
| mutants | 26 of 30 and 14 of 20 | 29 and 19 with the partition bench (25 and 15 by the top's bench alone); 29 and 17 with the extra benches (28 and 14 alone) | the same | sign-off |
| DRC, LVS, equivalence, crossings | clean | pass (DRC on a draw of windows, see Open) | pass | sign-off, DRC record |
| cells | planned 10,000 and 8,700 (corrected) | 10,291 and 9,054 synthesized | 10,305 and 9,046 synthesized | sign-off |

The specification derives each target, and the release notes and the run
records give the figures of earlier layouts.

## Open

In `signoff/pending`:

- `tool:` sign-off's sampled DRC repeats most windows from one draw to the
  next, so its draws read well under half of the top's 506 windows (102
  in the default draws of layouts P and Q, see `runs/signoff_moorea_rob*.txt`) against the three quarters
  asked. The router's rule check and sign-off's routing check, both over
  the whole die, cover the rest (run record "DRC windows over several
  draws").
- With the clock schedule moved 8 ps earlier at 937.5 MHz, the top added
  1,469 cells on partition-pin paths over layout N against 300, after three
  attempts; the other three moved runs added +110, -56 and +64. The moved
  runs were not repeated on P and Q. The feed-through inputs take hold
  cells once a partition lies less than about 10 ps ahead, since their path
  adds almost nothing beyond the port buffer.
- The schedule's FF mean lands at 15.5 ps on Q against 20 ps (18.9 ps on
  P, within the tree stage's 3 ps), after three attempts, because the tree
  stage keeps every partition's SS offset inside the partition's SS terms
  first.

`signoff run --release` passes at both tops and fails at both partitions
on the mutant bar alone: at a release only a design's own bench counts, and
the partition's is the top's bench, which catches 25 of the partition's 30
against 26, since the top reads only the first window positions and waits
for all five MBIST engines. The top's bench is held unchanged by sign-off's
lock check. The partition bench brings the draw to 29. `make check-selftest`
passed as a whole on layout P in the clean checkout of `9993b16` (release
2.1) and was not run again, since no check changed.

The known limits of the design, such as the SRAM macro's typical-only view
and the mutants that survive, are in the specification (Known limits), the
integration notes and the release notes.

## Building

The project needs the sign-off command `signoff`, which is the project's
sign-off, OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform,
Verilator, Yosys, OpenROAD, KLayout and Python 3, plus the team's synthesis,
layout, simulation and equivalence tools, whose names, versions and steps are
in `tools/README.rst`. Everything generated goes to `build/`.

Test command, which CI runs from a clean checkout:

    make ci

| target | what it does |
|---|---|
| `make ci` | lint, model self-test, the grade's design descriptions against the 937.5 MHz ones, lock, design, bench, coverage and mutants of both levels, lock, design and bench of the 1,066.7 MHz levels, both levels through placement with their checks, equivalence of the placed partition, early sign-off of both levels |
| `make signoff` | the 937.5 MHz grade: both levels from RTL to GDS, their whole sign-off, then every own check |
| `make signoff GRADE=1066` | the same for the 1,066.7 MHz grade, in its own folders (`build/rob_bank_1066`, `build/moorea_rob_1066`) |
| `make signoff SIGNOFF_FLAGS=--record` | the same, with both levels' sign-off renewing `runs/signoff.csv` |
| `make final-rob_bank`, `make final-moorea_rob` | each level from RTL to routed GDS, DEF, SPEF and timing views |
| `make handoff`, `make handoff-readback` | every view of the integration notes into `build/handoff/` (`build/handoff_1066/` with `GRADE=1066`), and each view read back in a clean session |
| `make flat-timing`, `make hold-buffers`, `make check-spares`, `make check-targets` | some of the own checks that `make signoff` runs; each takes `GRADE=1066` |
| `make eco-moorea_rob ECO_RECORD=...` | a metal-only change: a gate-level record applied to the grade's routed top |
| `make gds-compare` | the masks of two GDS files layer by layer (`GDS_BEFORE`, `GDS_AFTER`) |
| `make check-selftest` | each project check on its bad input, expecting the failure |
| `make schedule-shifts` | the clock schedule moved 8 ps either way from the nominal top, counted against it (after `make hold-buffers`) |

Each own check has a target of its own in `flow/checks.mk`.

## Earlier releases

Check out the commit, then `make signoff` rebuilds the release's 937.5 MHz
layouts and `make signoff GRADE=1066` its 1,066.7 MHz ones, each from a
clean checkout.

| release | commit | layouts |
|---|---|---|
| 2.0 | `7d83149` | N and O (the 1,066.7 MHz top fails sign-off's clock slew) |
| 1.5 | `0157068` | L and M of release 1.4, then revision 2 of each top by its ECO, where `make signoff` and `make signoff GRADE=1066` rebuild both |
| 1.4 | `bdbf993` | L and M |
| 1.3 | `14b5e14` | J and K |
| 1.2 | `5e3848c` | H and I |
| 1.1 and 1.0.1 | `d0326b2` | F and G |

These commits hold revision 1's bench, so a rebuild of one fails the bench
comparison against the present lock, and nothing else.
