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

**Status: release 2.0, layouts N (937.5 MHz) and O (1,066.7 MHz), built
from commit `7d83149`, with the figures below and the sign-off records at
`71e7c1f`; not signed off as a whole.** Both levels of both grades are rebuilt from the RTL of revision 2, in which
`MBIST_STATUS[16]` flags a refused start, `STALLS` leaves out MBIST runs,
and `ID` and `IDCODE` carry version 2. Three levels have SIGNOFF PASS;
the 1,066.7 MHz top fails sign-off's clock slew limit at TT (64.5 ps against 60 ps at 74 register
clock pins). Every own check passes on O, and three fail on N. The clean
`make signoff` runs of the release commit were not made. All of it is
listed under Open. The release notes say what changed, and
`runs/2026-12-22_release_2.0.rst` how.

## Targets and results

Each figure names the run that made it; the records are in `runs/`.
"Sign-off" is the whole sign-off of each level of N and O built from
`7d83149` (`runs/signoff_*.txt`), and "own checks" the project's scripts
on the same layouts. Each
cell gives the partition first, then the top.

| target | specification | 937.5 MHz (layouts N) | 1,066.7 MHz (layouts O) | run |
|---|---|---|---|---|
| clock at SS, 0.63 V, 100 C | 1.0667 ns and 0.9375 ns, all four modes | setup +48.1 ps; +43.5 ps | setup +27.3 ps; +35.9 ps | sign-off |
| hold, FF and SS | no violation | +10.1 ps; +14.4 ps | +8.8 ps; +10.8 ps | sign-off |
| flat timing, both levels | every mode, setup and hold; setup at least +15 ps | setup +37.8 ps at SS, hold +33.2 ps at SS and +10.4 ps at FF | setup +26.5 ps at SS, hold +29.0 ps at SS and +9.4 ps at FF | own checks |
| partition hold budgets | the top's arrivals at or after them, 5 ps over at every group | every group met, the least by 14.7 ps (feed-through) | every group met, the least by 12.1 ps (feed-through) | own checks (flat timing) |
| partition-pin hold count, view against flat | within 2 ps at every group | **fails**: `core_reset` 2.9 ps (the rest within 0.4 ps) | within 0.2 ps (2.0 ps at one pin) | own checks (`make hold-view-compare`) |
| clock schedule | partitions' registers 20 ps (FF) ahead of the top's reference; at SS within the budgets' terms, 9 to 45 ps | 12.9 to 17.6 ps at FF (**open**, mean 15.5), 36.2 to 41.4 ps at SS | 8.5 to 16.5 ps at FF (**open**, mean 12.6), 30.1 to 38.4 ps at SS | the top's final stage report, own checks (flat timing) |
| top hold cells | at most 300 at partition pins, 1,200 in all | hold cells 24; 1,018 (8,107 cells added after synthesis on partition-pin paths, the partition's four times) | 25; 820 (7,926) | own checks (`make hold-buffers`) |
| the same with the schedule moved 8 ps either way | at most 300 cells added on partition-pin paths both ways | +110 and +1,469 (**open**) | -56 and +64 | `make schedule-shifts` |
| throughput | 1 group drawn and 1 retired a cycle | 1000 and 1000 a kcycle | 1000 and 1000 a kcycle | bench `+test=workload` |
| completion to pointer copy | at most 6 cycles | 5 register stages; 4 cycles to `freelist_retire_valid` | the same RTL | bench, specification |
| gather loop (one cycle, far arm) | setup met at SS | +237.8 ps from `u_bank1` | +114.5 ps from `u_bank1` | own checks (flat timing) |
| port budgets, uncertainty 32/10 ps | dispatch 430, writeback 530, free list 430, flush 580, AHB 1,125, TAP 10 ns, scan 5 ns | sdc and slack pass at both levels | sdc and slack pass at both levels | sign-off |
| SLVT share | at most 28% of cells | 1.9%; 2.4% | 2.8%; 3.7% | own checks |
| partition utilization | 52% within 3 points, at most 55.0% with spares | 54.3% routed (54.9% with spares in sign-off's count) | 54.5% routed (55.1% in sign-off's count) | own checks |
| spare cells | every synthesized cell within about 15 um of a whole set, 1 to 2% of the cell area | 17 sets, 13.41 um, 1.51%; 30 sets, 13.67 um, 1.43% | 17 sets, 13.85 um, 1.50%; 31 sets, 13.63 um, 1.51% | own checks (`make check-spares`) |
| outline at RTL freeze | at most 4,240 and 49,300 um2 | 4,235 um2; 49,265 um2 | the same outline | sign-off |
| top channels, notch | at most 12 um; a quarter of the box | 6.2 um between partitions, 9.5 to 10.0 um along the notch; 25.0% | the same floorplan | floorplan check |
| chain lengths, scan hops | within 8 flops a level; at most 25 um | 245 and 246, 1,266 to 1,269; **top hop 53.4 um from `scan_in[3]`** | 245 and 246, 1,267 to 1,269; 9.1 um, 7.8 um | own checks |
| scan shift, TAP, MBIST, reset | every chain shifts; TAP and MBIST work; IDCODE 0x24D52001; no control output unknown after reset | 8 of 8 chains each level, zero-delay and on SDF at SS and FF; capture at speed on SDF, 10,280 bits with none differing; TAP checks pass, IDCODE 0x24D52001, also on SDF; MBIST fault runs pass; 74 of 74 outputs known, `MBIST_STATUS` reads 0 | the same runs at 0.9375 ns, with the same results | own checks, timed simulation and capture records |
| timed simulations on SDF | every cell, delay, wire and timing check applied; no violation, no clamped delay | every run passes | every run passes | own checks (`make sdf-sim`) |
| static IR drop at the workload | 0.6% partition, 1.8% top, 2.4% together | 0.41%; 1.63%; 2.04% together | 0.46%; 1.64%; 2.10% together | sign-off, own checks |
| SRAM power in the drop analysis | at least 3 mW each at 937.5 MHz, scaled with the access rate | 4.96 mW; 3.13 mW at least | 5.61 mW; 3.54 mW at least (floor 3.41 mW) | own checks |
| SRAM read and write clocks | within 150 ps of each other (integration notes) | 37.5 ps at most | 56.1 ps at most | own checks (`make sram-clocks`) |
| power at the workload, TT | no limit; SRAMs as above | 13.4 mW; 67.8 mW with the partitions | 15.4 mW; 77.2 mW with the partitions | sign-off |
| top cell area, routed wire | no limit | 2,140.5 um2, 168,711 um | 2,089.3 um2, 164,990 um | sign-off |
| coverage | 90% of lines and branches | 100%, 100%; 99.1%, 98.3% | 100%, 100%; 99.1%, 98.1% | sign-off |
| mutants | 26 of 30 and 14 of 20 | the bars pass at both levels | the same | sign-off |
| DRC, LVS, equivalence | clean | pass (DRC on a draw of windows, see Open) | pass at the partition; the top **fails `clocks`**: clock slew 64.5 ps at TT against 60 ps at 74 of 2,299 register clock pins | sign-off, DRC record |
| cells | planned 10,000 and 8,700 (corrected) | 9,984 and 8,875 synthesized | 9,962 and 8,647 synthesized | sign-off |

The specification derives each target, and the release notes and the run
records give the figures of earlier layouts.

## Open

In `signoff/pending`:

- `tool:` sign-off's sampled DRC repeats most windows from one draw to the
  next, so its draws read well under half of the top's 506 windows (102
  in the default draws of layouts N and O, see `runs/signoff_moorea_rob*.txt`) against the three quarters
  asked. The router's rule check and sign-off's routing check, both over
  the whole die, cover the rest (run record "DRC windows over several
  draws").
- With the clock schedule moved 8 ps earlier at 937.5 MHz, the top adds
  1,469 cells on partition-pin paths over layout N against 300, after three
  attempts; the other three moved runs add +110, -56 and +64. The
  feed-through inputs take hold cells once a partition lies less than about
  10 ps ahead, since their path adds almost nothing beyond the port buffer.
- The schedule's FF mean lands at 15.5 ps on N and 12.6 ps on O against
  20 ps, after three attempts, because the tree stage keeps every
  partition's SS offset inside the partition's SS terms first.

Not signed off: `moorea_rob_1066` fails sign-off's `clocks` check on
layout O. The tree stage's delay buffers in front of registers take
BUFx4, which cut the pins over the 60 ps TT slew limit from 282 to 74, and
the worst to 64.5 ps; a stronger cell there is the next step.

Own checks that fail on layout N (O passes them), each with its cause
unsettled at this release:

- `make hold-view-compare`: the `core_reset` group's view-based figure
  differs from flat timing's by 2.9 ps against 2.
- `make check-floorplan-routed`: the top's hop from `scan_in[3]` is
  53.4 um against 25.
- `make handoff`: the test description stops following the chain from
  `scan_in[1]` after `u_tap.u_request_sync.stage2`, where the router's slew
  buffer splits the scan net; every other view is written and read back
  (20 of 20).

Not run at the release: a clean `make signoff` of either grade at the
release commit (the clean runs of `ce9fcb3` showed a clock slew miss on O,
mended at `7d83149`, which changed both tops; N and O of `7d83149` were
built and checked in the working tree, every step of `make signoff` level
by level), and `signoff run --release`. `make check-selftest` passed as a whole on
layout O (`GRADE=1066`) in the working tree at `7d83149`.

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
| 1.5 | `0157068` | L and M of release 1.4, then revision 2 of each top by its ECO, where `make signoff` and `make signoff GRADE=1066` rebuild both |
| 1.4 | `bdbf993` | L and M |
| 1.3 | `14b5e14` | J and K |
| 1.2 | `5e3848c` | H and I |
| 1.1 and 1.0.1 | `d0326b2` | F and G |

These commits hold revision 1's bench, so a rebuild of one fails the bench
comparison against the present lock, and nothing else.
