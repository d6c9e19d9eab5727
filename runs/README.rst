Runs
====

Each row is a run that decided something. Setup is the worst slack at SS and
hold the worst at FF; placement figures use ideal clocks. Overflow is global
route, DRC the router's markers. Area is standard-cell area without the
SRAMs (562 um2 a level). The records beside this file give the report lines,
the cause and the fix.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - first synthesis
     - ``a69e3bd``
     - both
     - synthesis
     - met by estimate
     - 0
     - n/a
     - n/a
     - n/a
     - 1,757 / 1,799
   * - partition placement
     - ``03b42b6``
     - ``rob_bank``
     - placement
     - +33.8
     - 0
     - +15.6
     - n/a
     - n/a
     - 1,569
   * - partition first tree
     - ``22c3373``
     - ``rob_bank``
     - clock tree
     - -9.9
     - -362
     - +14.7
     - n/a
     - n/a
     - about 1,770
   * - partition route, tries 1 and 2
     - ``22c3373``
     - ``rob_bank``
     - detailed route
     - n/a
     - n/a
     - n/a
     - 10 edges
     - 420 pin-access errors, then 523
     - n/a
   * - partition whole sign-off 1
     - ``22c3373``
     - ``rob_bank``
     - sign-off, FAIL (6 checks)
     - +23.3
     - 0
     - +12.6
     - 0
     - 0
     - 1,776
   * - partition whole sign-off 2
     - ``22c3373``
     - ``rob_bank``
     - sign-off, FAIL (mutants only)
     - +42.0
     - 0
     - +12.6
     - 0
     - 0
     - 1,790
   * - partition whole sign-off 3
     - ``8ff93e5``
     - ``rob_bank``
     - sign-off, PASS
     - +42.0
     - 0
     - +12.6
     - 0
     - 0
     - 1,790
   * - top placement
     - ``1306414``
     - ``moorea_rob``
     - placement
     - +13.3
     - 0
     - n/a
     - n/a
     - n/a
     - about 1,600
   * - top tree on the placed partition views
     - ``6637346``
     - ``moorea_rob``
     - clock tree
     - n/a
     - n/a
     - hold repair stopped at 3,345 buffers
     - n/a
     - n/a
     - n/a
   * - top route, tries 1 to 4
     - ``6637346``
     - ``moorea_rob``
     - detailed route
     - n/a
     - n/a
     - n/a
     - 142 tracks, then 0
     - pin-access errors, then 1,398, then 0
     - n/a
   * - top whole sign-off on layout A
     - ``6637346``
     - ``moorea_rob``
     - sign-off, FAIL (9 checks)
     - 0.0
     - 0
     - -190.8 (shift)
     - 0
     - 0
     - 1,954
   * - top layout C
     - ``6637346``
     - ``moorea_rob``
     - final, partial sign-off
     - +43.1
     - 0
     - +4.7 (func), -129 (shift, SS)
     - 0
     - 0
     - 2,057
   * - top whole sign-off on layout D
     - ``5b80c57``
     - ``moorea_rob``
     - sign-off, FAIL (ir only)
     - +41.9
     - 0
     - +9.3
     - 0
     - 0
     - 2,070
   * - own checks on the final files
     - ``5b80c57``
     - both
     - final, own checks (targets miss utilization and IR)
     - +41.9 flat
     - 0
     - +3.4 flat
     - n/a
     - n/a
     - n/a
   * - top IR attempts A to C
     - ``5b80c57``
     - ``moorea_rob``
     - power and IR only
     - +42.2 (flow, B)
     - 0
     - +33.1 (flow, B)
     - 0
     - not finished (B)
     - n/a
   * - top IR attempts D and E, own builds
     - ``1484f60`` and the grid of ``e7480b4``
     - ``moorea_rob``
     - final, power and IR only (D: 1.66%, E: 1.91%)
     - +43.4 (flow, D)
     - 0
     - +27.6 (flow, D)
     - 0
     - 0
     - 2,061
   * - partition utilization attempts A to C, own builds
     - ``1484f60`` with the changes in the record
     - ``rob_bank``
     - final and views (routed 59.7%, 57.8%, 57.5%)
     - +12.4, +22.9, +20.7 (flow)
     - 0
     - +1.2, +5.1, -1.4 (flow)
     - 0
     - 0
     - 1,768, 1,788, 1,775
   * - top whole sign-off on layout F (dense grid)
     - ``e7480b4``
     - ``moorea_rob``
     - sign-off, PASS (recorded at ``80e7068``)
     - +42.8
     - 0
     - +11.1
     - 0
     - 0
     - 2,061
   * - own checks on layout F
     - ``80e7068``
     - both
     - final, own checks (targets miss utilization only)
     - +44.8 flat
     - 0
     - +5.1 flat
     - n/a
     - n/a
     - n/a
   * - ``make signoff`` from a clean checkout
     - ``80e7068``
     - both
     - sign-off, PASS at both levels; own checks miss utilization only
     - +42.0 / +42.8
     - 0
     - +12.6 / +11.1
     - 0
     - 0
     - 1,790 / 2,061
   * - partition hold budgets A to D, own builds
     - ``6651039`` to ``e562d09`` with the changes in the record
     - both
     - final and flat timing (partition routed 58.4%, 58.2%, 58.4%, 58.5%)
     - +10.9, +10.1, +10.4, +18.6 (partition, flow)
     - 0
     - +9.2, +6.8, +8.5, +9.0 (partition); +9.3, +0.8, +5.9, -0.4 flat
     - 0
     - 0
     - see the record
   * - layout E: partition with hold budgets, top with the TAP wrapper
     - ``80134c5``
     - both
     - final, flat timing, own checks (routed 58.3%)
     - +20.3 (partition, flow), +37.8 flat
     - 0
     - +9.4 (partition, flow), +11.4 flat
     - 0
     - 0
     - 1,738 / 2,159
   * - partition whole sign-off on layout E, recorded
     - ``b6c19c5``
     - ``rob_bank``
     - sign-off, PASS
     - +42.1
     - 0
     - +9.5
     - 0
     - 0
     - 1,738
   * - ``make signoff`` from a clean checkout
     - ``cb37d21``
     - both
     - sign-off, PASS at both levels; own checks miss utilization only
     - +42.1 / +105.1
     - 0
     - +9.5 / +14.3
     - 0
     - 0
     - 1,738 / 2,159
   * - release bars, both levels
     - ``cb37d21``
     - both
     - sign-off with ``--release``, PASS at both levels (the partition's
       first try failed its record check alone, before the new figures
       were committed)
     - +42.1 / +105.1
     - 0
     - +9.5 / +14.3
     - 0
     - 0
     - 1,738 / 2,159
   * - ``make signoff`` and release bars, release 1.0
     - ``a009b2e``
     - both
     - sign-off, PASS at both levels, with and without ``--release``; own
       checks miss utilization only
     - +42.1 / +105.1
     - 0
     - +9.5 / +14.3
     - 0
     - 0
     - 1,738 / 2,159
   * - DRC draws with other seeds
     - ``cb37d21``
     - both
     - DRC only, 0 markers; windows read in the DRC record
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
   * - layout E rebuilt, flat timing with the new budget check
     - ``a009b2e``
     - both
     - routed (same DEFs as release 1.0); flat timing passes, the budget
       check fails 3 of 6 groups
     - +37.8 (flat)
     - 0
     - +11.4 (flat)
     - n/a
     - 0
     - n/a
   * - layout F: partition hold budgets held by the top, 937.5 MHz
     - ``039ac65``
     - both
     - sign-off, PASS at the partition; the top failed only ``levels`` (the
       SRAM model changed after the partition's run) and ``record``
     - +43.5 / +100.0
     - 0
     - +10.3 / +11.6
     - 2 (top)
     - 0
     - 1,740 / 2,154
   * - placed trial at 0.9375 ns (grade 1,066.7 MHz)
     - ``039ac65``
     - both
     - placement (top with ideal clocks against the partition's latency)
     - +30.4 / -369.6
     - 0 / -2,654
     - n/a
     - n/a
     - n/a
     - 1,568 / n/a
   * - layout G0: 937.5 MHz flow at 0.9375 ns
     - ``039ac65``
     - both
     - sign-off, PASS at the partition; the top failed ``ir`` (1.88% on
       VDD), ``levels`` and ``record``
     - +33.1 / +76.6
     - 0
     - +10.0 / +9.7
     - 0 (top)
     - 0
     - 1,741 / 2,136
   * - layout G: hold budgets and the grade's grid
     - ``963ac83``
     - both
     - sign-off with ``--record``, PASS at both levels
     - +33.1 / +23.2
     - 0
     - +10.0 / +10.2
     - 1 (top)
     - 0
     - 1,741 / 2,188

   * - DRC draws with seeds 10 and 11, sign-off 1.6d
     - ``963ac83``
     - top
     - DRC only, 0 markers; 165 of 506 windows over three draws
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
   * - ``make signoff``, releases 1.0.1 and 1.1, 937.5 MHz
     - ``d0326b2``
     - both
     - sign-off, PASS at both levels, with and without ``--release``; own
       checks miss utilization only
     - +43.5 / +100.0
     - 0
     - +10.3 / +11.6
     - 2 (top)
     - 0
     - 1,740 / 2,154
   * - ``make signoff GRADE=1066``, release 1.1, 1,066.7 MHz
     - ``d0326b2``
     - both
     - sign-off, PASS at both levels, with and without ``--release``; own
       checks miss utilization only
     - +33.1 / +23.2
     - 0
     - +10.0 / +10.2
     - 1 (top)
     - 0
     - 1,741 / 2,188
   * - DRC draws with seeds 12 to 15 (layout F) and 2 and 3 (layout G), sign-off 1.6d
     - ``d4e8292``
     - top, and the 1,066.7 MHz partition
     - DRC only, 0 markers; top 216 of 506 windows over seven draws (F), 157
       over three (G); partition G 42 of 50
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
   * - ``make signoff``, 937.5 MHz, with capture on SDF
     - ``19b582a``
     - both
     - sign-off, PASS at both levels, lock included; own checks miss
       utilization only; DEFs as at ``d0326b2``
     - +43.5 / +100.0
     - 0
     - +10.3 / +11.6
     - 2 (top)
     - 0
     - 1,740 / 2,154
   * - ``make signoff GRADE=1066``, 1,066.7 MHz, with capture on SDF
     - ``19b582a``
     - both
     - sign-off, PASS at both levels, lock included; own checks miss
       utilization only; DEFs as at ``d0326b2``
     - +33.1 / +23.2
     - 0
     - +10.0 / +10.2
     - 1 (top)
     - 0
     - 1,741 / 2,188
   * - B1: gates of the feed-through capture registers one level up
     - ``0127a33`` and the trial's settings
     - partition
     - clock tree
     - -9.1
     - -316.0
     - +9.2
     - n/a
     - n/a
     - 1,692
   * - B2: the same two levels up
     - ``0127a33`` and the trial's settings
     - partition
     - clock tree
     - -16.0
     - -584.5
     - +9.3
     - n/a
     - n/a
     - 1,704
   * - S1: SRAM clock pins left on the tree
     - ``0127a33`` and the trial's settings
     - partition
     - clock tree
     - +20.2
     - 0
     - +10.0
     - n/a
     - n/a
     - 1,707
   * - S2: tree skew limit 8 ps
     - ``0127a33`` and the trial's settings
     - partition
     - clock tree
     - +8.9
     - 0
     - +9.8
     - n/a
     - n/a
     - 1,723
   * - A1: feed-through budget 30 ps
     - ``0127a33`` and the trial's settings
     - partition
     - clock tree
     - +10.0
     - 0
     - +10.0
     - n/a
     - n/a
     - 1,657
   * - C40: S1 with a feed-through budget of 40 ps (20 and 30 ps: 1,661 and 1,648)
     - ``0127a33`` and the trial's settings
     - partition
     - clock tree
     - +20.2
     - 0
     - +10.0
     - n/a
     - n/a
     - 1,633
   * - P0: C40 placed without timing-driven repair
     - ``0127a33`` and the trial's settings
     - partition
     - clock tree
     - +19.3
     - 0
     - +10.0
     - n/a
     - n/a
     - 1,626
   * - D1: C40 with the SRAM gates one level up
     - ``0127a33`` and the trial's settings
     - partition
     - final, 56.1%
     - +19.0
     - 0
     - +9.4
     - 0
     - 0
     - 1,651
   * - E1: D1 with a tree without BUFx4
     - ``0127a33`` and the trial's settings
     - partition
     - final, 55.9%
     - +10.4
     - 0
     - +10.4
     - 0
     - 0
     - 1,642
   * - E2: D1 with clusters of 32 within 15 um
     - ``0127a33`` and the trial's settings
     - partition
     - final, 56.2%
     - +13.1
     - 0
     - +8.7
     - 0
     - 0
     - 1,655
   * - G2: E1 with the thin cells
     - ``0127a33`` and the trial's settings
     - partition
     - final, 52.6%
     - +24.9
     - 0
     - +9.8
     - 0
     - 0
     - 1,511
   * - T40: the top around G2, hold held to 50 ps at the feed-through pins
     - ``0127a33`` and the trial's settings
     - top
     - global route failed: congestion at u_bank3, 2,778 hold buffers at the tree
     - n/a
     - n/a
     - n/a
     - failed
     - n/a
     - n/a
   * - X0: G2 with the feed-through budget back at 0
     - ``0127a33`` and the trial's settings
     - partition
     - final, 53.4%
     - +24.6
     - 0
     - +9.5
     - 0
     - 0
     - 1,543
   * - X0g: X0 at 1,066.7 MHz
     - ``0127a33`` and the trial's settings
     - partition
     - final, 52.8%
     - +14.7
     - 0
     - +9.8
     - 0
     - 0
     - 1,520
   * - whole sign-off with ``--record``, layouts H and I
     - ``d3e4166``, ``cf5302c``
     - all four
     - sign-off, PASS at all four levels, figures recorded
     - +41.0 / +102.8; +48.0 / +46.5
     - 0
     - +10.4 / +8.4; +9.8 / +11.3
     - 0
     - 0
     - 1,540 / 2,125; 1,523 / 2,158
   * - ``make signoff``, 937.5 MHz, release 1.2
     - ``5e3848c``
     - both
     - sign-off, PASS at both levels, lock and record included; own checks miss the timed simulations only; DEFs as recorded
     - +41.0 / +102.8
     - 0
     - +10.4 / +8.4
     - 0
     - 0
     - 1,540 / 2,125
   * - ``make signoff GRADE=1066``, 1,066.7 MHz, release 1.2
     - ``5e3848c``
     - both
     - sign-off, PASS at both levels; own checks miss the timed simulations only; DEFs as recorded
     - +48.0 / +46.5
     - 0
     - +9.8 / +11.3
     - 0
     - 0
     - 1,523 / 2,158
   * - release bars, release 1.2
     - ``5e3848c``
     - all four
     - SIGNOFF PASS at all four levels
     - as recorded
     - 0
     - as recorded
     - n/a
     - 0
     - as recorded
   * - thin AOI3 and OAI3 cells kept out of the partition, 937.5 MHz
     - ``ed6c50c``
     - partition
     - final, 53.6%, no negative path delay at FF
     - +25.5
     - 0
     - +11.1
     - 1
     - 0
     - 1,551
   * - the same at 1,066.7 MHz
     - ``ed6c50c``
     - partition
     - final, 54.4%, no negative path delay at FF
     - +24.2
     - 0
     - +10.6
     - 4
     - 0
     - 1,582
   * - spare cells alone (thin AOI3 and OAI3 cells still in), 937.5 MHz, trial
     - ``6491023``
     - both
     - sign-off; 15 and 29 spare sets, every synthesized cell within 13.3 and 14.7 um of one
     - +39.6 / +107.4
     - 0
     - +9.1 / +13.2
     - 0
     - 0
     - 1,553 / 2,321
   * - the same at 1,066.7 MHz, trial
     - ``6491023``
     - both
     - sign-off; 18 and 37 spare sets, every synthesized cell within 13.9 and 13.8 um of one
     - +38.8 / +43.1
     - 0
     - +9.9 / +1.8
     - 0
     - 0
     - 1,562 / 2,423
   * - first build of both grades with the spare cells, the cell change and the hold target
     - ``bf50c39``
     - top
     - final; ``make check-spares`` FAIL: 21.19 um (937.5 MHz, the scan bridge moved ``spare_04``'s flop from its set) and 53.30 um (1,066.7 MHz)
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - n/a
   * - the same with spare flops kept beside their sets in the scan plan
     - ``1f5bdf4``
     - top
     - final; 937.5 MHz PASS (13.60 um); 1,066.7 MHz FAIL 19.87 um (the bridge moved ``flush_port_pc[17]`` after the sets were planned)
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - n/a
   * - layouts J (937.5 MHz) of release 1.3: spare cells, thin AOI3 and OAI3 cells out, partition-pin hold target per edge and transition
     - ``14b5e14``
     - both
     - sign-off with ``--record``, SIGNOFF PASS; partition 54.7%; 16 and 31 spare sets, 13.45 and 13.60 um
     - +39.8 / +100.1
     - 0
     - +10.3 / +8.3
     - 0
     - 0
     - 1,596 / 2,353
   * - layouts K (1,066.7 MHz) of release 1.3, the same
     - ``14b5e14``
     - both
     - sign-off with ``--record``, SIGNOFF PASS; partition 54.7%; 17 and 28 spare sets, 13.37 and 14.12 um
     - +23.6 / +37.0
     - 0
     - +9.0 / +4.9
     - 0
     - 0
     - 1,594 / 2,311
   * - partition setup at 1,066.7 MHz: K rebuilt without spares, with thin AOI3 and OAI3 cells, with both undone, and with sign-off's reference register
     - ``ba08187`` with one change each
     - partition
     - sign-off slack; the layout's reference register decides (``window_base[0]`` on K)
     - +47.1, +38.8, +48.0, +40.9 (K +23.6)
     - 0
     - +8.9, +9.9, +9.8, +8.6
     - 0
     - n/a
     - routed 54.4%, 53.9%, 52.9%, 54.8%
   * - partition setup fix (output budgets from the mean arrival), both grades
     - ``4bc7e65`` on ``ba08187``
     - partition
     - sign-off slack, electrical, clocks, constrained and sdc groups pass
     - +43.6 / +41.4
     - 0
     - +9.1 / +8.6
     - 0
     - n/a
     - routed 54.7%
   * - clock schedule, attempt 1: tree against a raised copy of the view, raise picked by trial offsets (both grades)
     - work tree after ``cea9868``
     - top
     - final; offsets at FF after routing -0.1 to 2.7 and 7.5 to 8.6 ps
     - n/a
     - 0
     - flat feed-through +2.0 / +6.2
     - 0
     - n/a
     - 1,188 / 1,217 hold buffers
   * - clock schedule, attempt 2: attempt 1 with the extraction rules in every estimate
     - ``bb377e2`` with the trial search
     - both
     - final; offsets 4.1 to 9.3 and 0.4 to 7.0 ps
     - n/a
     - 0
     - flat feed-through +13.3 / +10.1
     - 0
     - n/a
     - 1,968 / 1,956 hold buffers
   * - clock schedule, attempt 3: delay buffers after the tree, clk only
     - work tree before ``8db7c1a``
     - top
     - final; offsets 23.2 to 27.2 and 15.8 to 24.0 ps; flat shift hold -26.8 ps at 1,066.7 MHz
     - flat +38.6 / +16.3
     - 0
     - n/a
     - 0
     - n/a
     - 1,085 / 1,026 hold buffers
   * - clock schedule, attempt 4: SLVT delay buffers on all three trees
     - ``93358bd``
     - both
     - final; offsets 15.2 to 20.3 and 22.5 to 26.2 ps
     - flat +42.1 / +42.7
     - 0
     - n/a
     - 0
     - n/a
     - 844 / 1,076 hold buffers
   * - schedule moved +8 and -8 ps, both grades, same placement
     - ``56c5034``
     - top
     - final and flat timing; partition-pin hold buffers 431 and 322 (937.5 MHz), 293 and 44 (1,066.7 MHz)
     - n/a
     - 0
     - contract met, least 12.6 ps over budget
     - 0
     - n/a
     - 1,064, 901, 1,050, 777 hold buffers
   * - layouts L (937.5 MHz) of release 1.4: clock schedule, buffered partition clock pins, estimates from the extraction rules
     - ``bdbf993``
     - both
     - sign-off with ``--record``, SIGNOFF PASS; partition 54.2%; 17 and 28 spare sets, 13.64 and 14.10 um; 737 hold buffers
     - +54.4 / +95.8
     - 0
     - +10.7 / +14.1
     - 0
     - 0
     - 1,574 / 2,098
   * - layouts M (1,066.7 MHz) of release 1.4, the same
     - ``bdbf993``
     - both
     - sign-off with ``--record``, SIGNOFF PASS; partition 54.3%; 17 and 30 spare sets, 13.47 and 14.04 um; 900 hold buffers
     - +53.8 / +33.8
     - 0
     - +10.7 / +14.4
     - 0
     - 0
     - 1,578 / 2,101
   * - revision 2 of layout L: metal-only ECO from the spare sets, every other net held
     - ``ef79bb5``
     - top
     - sign-off with ``--record``, SIGNOFF PASS; 13 spare cells, 43 pins, 34 nets rerouted, 0 cells changed; 13 mask layers (M1 to M7, V1 to V6)
     - +95.8 (flat +42.1)
     - 0
     - +14.1
     - 0
     - 0
     - 2,098
   * - revision 2 of layout M, the same
     - ``ef79bb5``
     - top
     - sign-off with ``--record``, SIGNOFF PASS; 13 spare cells, 43 pins, 34 nets rerouted, 0 cells changed; 13 mask layers
     - +33.9 (flat +29.1)
     - 0
     - +14.4
     - 0
     - 0
     - 2,101
   * - release 2.0, layout N partition
     - ``7d83149``
     - ``rob_bank``
     - sign-off, PASS
     - +48.1
     - 0
     - +10.1
     - 0
     - 0
     - 1,578
   * - release 2.0, layout N top
     - ``7d83149``
     - ``moorea_rob``
     - sign-off, PASS
     - +43.5
     - 0
     - +14.4
     - 0
     - 0
     - 2,141
   * - release 2.0, layout O partition
     - ``7d83149``
     - ``rob_bank_1066``
     - sign-off, PASS
     - +27.3
     - 0
     - +8.8
     - 0
     - 0
     - 1,587
   * - release 2.0, layout O top
     - ``7d83149``
     - ``moorea_rob_1066``
     - sign-off, FAIL (clock slew 64.5 ps at TT)
     - +35.9
     - 0
     - +10.8
     - 0
     - 0
     - 2,089
   * - release 2.1, layout P partition
     - ``9993b16``
     - ``rob_bank``
     - sign-off, PASS
     - +47.5
     - 0
     - +10.2
     - 0
     - 0
     - 1,595
   * - release 2.1, layout P top
     - ``9993b16``
     - ``moorea_rob``
     - sign-off, PASS
     - +62.1
     - 0
     - +13.8
     - 0
     - 0
     - 2,160
   * - release 2.1, layout Q partition
     - ``9993b16``
     - ``rob_bank_1066``
     - sign-off, PASS
     - +23.7
     - 0
     - +10.2
     - 0
     - 0
     - 1,596
   * - release 2.1, layout Q top
     - ``9993b16``
     - ``moorea_rob_1066``
     - sign-off, PASS
     - +33.3
     - 0
     - +11.2
     - 0
     - 0
     - 2,146
   * - clean runs, lock check
     - not kept
     - all four
     - sign-off, FAIL at the partitions on the lock check (top bench edited); stopped
     - -
     - -
     - -
     - -
     - -
     - -
   * - release 2.2, layouts P and Q, all four levels
     - ``a41cc65``
     - all four
     - sign-off, PASS; figures equal release 2.1's
     - +47.5 / +62.1; +23.7 / +33.3
     - 0
     - +10.2 / +13.8; +10.2 / +11.2
     - 0
     - 0
     - 1,595 / 2,160; 1,596 / 2,146
   * - release runs, partitions
     - ``bab3965``
     - ``rob_bank``, ``rob_bank_1066``
     - sign-off ``--release``, FAIL on mutants alone (25 of 30)
     - +47.5; +23.7
     - 0
     - +10.2; +10.2
     - 0
     - 0
     - 1,595; 1,596
   * - release runs, tops
     - ``7f805d6``
     - ``moorea_rob``, ``moorea_rob_1066``
     - sign-off ``--release``, PASS
     - +62.1; +33.3
     - 0
     - +13.8; +11.2
     - 0
     - 0
     - 2,160; 2,146

Records:

- First synthesis and the ring depth: ``2026-12-20_first_synthesis.rst``
- Partition through placement: ``2026-12-20_rob_bank_placement.rst``
- Partition clock tree and routing: ``2026-12-20_rob_bank_route.rst``
- Partition sign-off: ``2026-12-20_rob_bank_signoff.rst``
- Top floorplan and placement: ``2026-12-20_moorea_rob_placement.rst``
- Top scan, clock tree and routing: ``2026-12-20_moorea_rob_route.rst``
- Own checks on the final files of both levels: ``2026-12-20_own_checks.rst``
- Top static IR drop: ``2026-12-20_moorea_rob_ir.rst``
- Partition utilization: ``2026-12-20_rob_bank_utilization.rst``
- Own checks on the top with the dense grid: ``2026-12-20_own_checks_dense_grid.rst``
- ``make signoff`` from a clean checkout: ``2026-12-20_make_signoff.rst``
- Partition hold budgets at their cause: ``2026-12-21_rob_bank_hold_budgets.rst``
- MBIST fault runs, status sweep and mutant survivors: ``2026-12-21_mbist_faults.rst``
- Scan, TAP and MBIST on the final netlists: ``2026-12-21_final_netlist_sims.rst``
- Hand-off views and read-back: ``2026-12-21_handoff_views.rst``
- DRC windows read over several draws: ``2026-12-21_drc_windows.rst``
- ``make signoff`` on the final layouts: ``2026-12-21_make_signoff.rst``
- Release bars: ``2026-12-21_release.rst``
- Partition hold budgets as a contract, flat timing's reference: ``2026-12-21_hold_budget_contract.rst``
- Scan shift and MBIST on SDF: ``2026-12-21_sdf_sim.rst``
- Scan capture at speed on SDF: ``2026-12-21_sdf_capture.rst``
- The 1,066.7 MHz grade: trial, layouts, grid and sign-off: ``2026-12-21_grade_1066.rst``
- Releases 1.0.1 and 1.1: ``2026-12-21_release_1.1.rst``
- Partition area at its utilization target: ``2026-12-21_rob_bank_area.rst``
- Negative-limit checks of the simulator: ``2026-12-21_negative_limit_checks.rst``
- Release 1.2: ``2026-12-21_release_1.2.rst``
- Timing views of each corner: ``2026-12-21_timing_view_corners.rst``
- Negative path delays at FF: ``2026-12-21_negative_delays.rst``
- Timed simulations, each failing line at its cause: ``2026-12-21_timed_sim_causes.rst``
- Partition-pin hold target against flat timing: ``2026-12-21_feedthrough_hold.rst``
- Spare cells at both levels: ``2026-12-21_spare_cells.rst``
- Release 1.3: ``2026-12-21_release_1.3.rst``
- Partition setup at 1,066.7 MHz, layouts I and K: ``2026-12-22_setup_1066.rst``
- Clock schedule at the partition boundary: ``2026-12-22_clock_schedule.rst``
- Release 1.4: ``2026-12-22_release_1.4.rst``
- Clock schedule at SS, and the setup that the partition pins keep: ``2026-12-22_schedule_at_ss.rst``
- Revision 2 of the top by a metal-only ECO: ``2026-12-22_revision_2.rst``
- Release 1.5: ``2026-12-22_release_1.5.rst``; sign-off verdict lines of both revision-2 tops at ``0157068``: ``signoff_moorea_rob_rev2.txt``, ``signoff_moorea_rob_1066_rev2.txt``
- Release 2.0, layouts N and O from revision 2's RTL, the schedule's terms at SS, the counts and the moved schedules: ``2026-12-22_release_2.0.rst``
- Release 2.1, seven function mends and layouts P and Q: ``2026-12-23_release_2.1.rst``
- Release 2.2, page corrections, tests for surviving mutants and the first release runs: ``2026-12-23_release_2.2.rst``
- Sign-off verdict lines of the clean ``make signoff`` of both grades at ``a41cc65`` (layouts P and Q, rebuilt for release 2.2): ``signoff_rob_bank.txt``, ``signoff_moorea_rob.txt``, ``signoff_rob_bank_1066.txt``, ``signoff_moorea_rob_1066.txt``

``signoff.csv`` holds the figures that sign-off recorded (``--record``) and
that its record check compares later runs with.
