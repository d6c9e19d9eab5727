Revision 2 of the top, a metal-only ECO at both grades
======================================================

Revision 2 changes the top's function in three places (the specification's
section on revision 2): ``MBIST_STATUS[16]`` flags a start request that was
not taken, ``STALLS`` leaves out the cycles in which an MBIST run holds
``dispatch_ready`` low, and ``ID[15:8]`` and the IDCODE's version field read
2. We made it on release 1.4's routed tops, layout L at 937.5 MHz and
layout M at 1,066.7 MHz, from the spare sets that release 1.3 placed, with
every cell where it was. The RTL, model, bench and test-source change is
``eco/rev2.patch``; the gate-level change is one record a grade
(``eco/moorea_rob_rev2.tsv``, ``eco/moorea_rob_1066_rev2.tsv``), which
``make eco-moorea_rob`` applies. All runs used 4 threads, in the working
checkout at ``ef79bb5``; the clean runs of the release rebuilt the same
revision-2 DEFs (release 1.5 record).

The change in gates
-------------------

We wrote the patched RTL first and worked each change out against the
routed netlist of each grade, with the functions of the candidate nets
computed from the cells' Liberty functions. Every change could be made
from the spares, so nothing was taken out of the patch.

- **Start ignored.** The flag's next value is ``!reset & !accept &
  (request | flag)``. A spare set near the MBIST control gives it: its NAND3
  takes the QN of ``mbist_command``, the QN of ``tap_start`` and the flag's
  own QN, its inverter follows, and its NOR3 takes the core reset, the
  start logic's ``accept`` and that inverter, into the set's flop. The flop
  stays in its chain, and its QN already reached only the next scan input.
- **Bit 16 of the read value.** The counters' bit 16 reaches
  ``response_data[16]`` as a product of "not this word or not this bit"
  terms (an OA332 into an OAI21). A spare OA21 takes the product of the
  other three counters and adds the term "not the MBIST_STATUS word, or
  not the flag" (an existing word decode net and the flag's QN), in place
  of the OA332's C2 input. The load-enable term of the OA332 keeps the
  register holding between accesses.
- **STALLS.** ``busy`` a cycle late comes from a spare flop near
  ``busy`` (NOR2 of the core reset and ``busy``'s QN), and the same set's
  AO21 (with B tied low, an AND2) and BUFx4 carry "not busy and not busy
  last" to a spare AO21 on the D side of the ring's stall register. The
  Q side into the counter, the 1,066.7 MHz top's worst path, is untouched.
- **ID and IDCODE.** ``hrdata[8]``'s AO331 has its ID-read term (input C)
  moved to a spare set's tie-low net, and a spare AO21 ORs the ID-read term
  into ``hrdata[9]``. ``dr_shift[28]``'s OA331 has its capture term (C1)
  moved to a tie-high net, and a spare inverter and AO21 OR the capture
  term into ``dr_shift[29]``.

Both grades need 43 pin moves on 34 nets (11 of them new) and 13 spare
cells:

.. list-table::
   :header-rows: 1

   * - change
     - 937.5 MHz (layout L)
     - 1,066.7 MHz (layout M)
   * - flag
     - ``spare_21``: NAND3, INV, NOR3, SDFH (flop on ``clk``)
     - ``spare_19``: NAND3, INV, NOR3, SDFH (flop on ``clk``)
   * - bit 16
     - ``spare_16``: OA21
     - ``spare_00``: OA21
   * - busy last and the stall term
     - ``spare_11``: NOR2, SDFH, AO21, BUFx4; ``spare_06``: AO21
     - ``spare_09``: NOR2, SDFH, AO21, BUFx4; ``spare_27``: AO21
   * - ID
     - ``spare_01``: AO21, and its tie nets
     - ``spare_00``: AO21 and tie-high, ``spare_16``: tie-low
   * - IDCODE
     - ``spare_02``: INV, AO21, and its tie-high
     - ``spare_04``: INV, AO21, and its tie-high
   * - existing cells whose inputs move
     - ``_12964_`` (C2), ``_12829_`` (C), ``_14856_`` (C1), ``u_ring.stall`` (D),
       ``u_ahb.hrdata[9]`` (D), ``u_tap.dr_shift[29]`` (D)
     - ``_12737_`` (C2), ``_12621_`` (C), ``_14782_`` (C1), ``u_ring.stall`` (D),
       ``u_ahb.hrdata[9]`` (D), ``u_tap.dr_shift[29]`` (D)

The stage prints how far each moved pin reaches (``eco distance`` in
``eco/connect.log``: to the driver of the net an input joins, or to the
farthest load of the net an output drives). Most reach under 20 um. The long
ones are the stall term's BUFx4 to the ring's stall register (99.1 and
52.7 um), which is why the set's buffer drives it, the flag's QN to the bit-16
OA21 near the AHB registers (24.8 and 59.1 um), ``accept`` to the flag's
NOR3 (48.3 and 19.5 um), and ``mbist_command``'s QN at 1,066.7 MHz
(50.1 um). No pin needed a cell closer than a set gave. At 937.5 MHz the
busy-last NOR2 takes the core reset from a buffer 40.0 um away, where one
12 um away would have served as well.

The spare cells used are marked in green in ``moorea_rob_rev2_spares.png``
and ``moorea_rob_1066_rev2_spares.png`` (``make rev2-spares-pictures``; the
other sets in magenta).

.. image:: moorea_rob_rev2_spares.png

New and lengthened paths
------------------------

The stage estimates each changed net's worst setup at SS and hold at FF
on placement parasitics before routing (``eco estimate`` in
``eco/estimate.log``), and flat timing of both levels names them again on
the routed and extracted layout (``FLAT <mode> changed`` lines of ``make
rev2-flat-timing``). The main paths, in ps, before routing and then flat:

.. list-table::
   :header-rows: 1

   * - path
     - 937.5 MHz setup SS
     - 937.5 MHz hold FF
     - 1,066.7 MHz setup SS
     - 1,066.7 MHz hold FF
   * - flag D through ``accept``
     - +211.9, +219.4
     - +48.7, +51.5
     - +62.0, +72.4
     - +53.1, +53.8
   * - ``accept`` (lengthened; release 1.4 flat)
     - +176.2, +186.1 (+209.6)
     - +82.1, +77.8
     - +47.4, +57.7 (+75.6)
     - +82.0, +79.4
   * - core reset net taken by the new gates (release 1.4 flat)
     - +196.2, +228.7 (+238.7)
     - +57.2, +54.3
     - +10.7, +30.7 (+40.0)
     - +169.0, +161.1
   * - flag into ``response_data[16]``
     - +523.8, +516.7
     - +78.6, +76.9
     - +392.5, +388.9
     - +76.3, +77.3
   * - busy last D
     - +781.1, +788.5
     - +33.8, +33.8
     - +401.9, +422.8
     - +24.3, +26.0
   * - stall register D (release 1.4 flat)
     - +296.7, +324.1 (+382.3)
     - +44.1, +42.9
     - +139.2, +146.2 (+192.3)
     - +68.1, +65.1
   * - ``hrdata[9]`` D (from ``test_mode``, max delay)
     - +74.1, +800.5
     - +45.0, +46.6
     - +61.7, +708.0
     - +42.4, +43.3
   * - ``dr_shift[29]`` D
     - +19354.3, +19344.6
     - +69.3, +70.6
     - +19364.2, +19362.7
     - +73.4, +71.7

The top-level estimate times ``hrdata[9]`` against the ``test_mode``
maximum delay, which flat timing's modes hold by case analysis. At
1,066.7 MHz the core reset net loses 9.3 ps to the two new loads, and
``accept`` 17.9 ps; both keep more than the 15 ps floor, and no path needed
a repair. Flat timing's worst setup is unchanged at +42.1 and +29.1 ps (the
top's event counters at 1,066.7 MHz, 0.1 ps less than layout M), hold at SS
+32.7 and +28.3 ps, and the hold contract keeps every group, the least by
16.6 and 21.6 ps (feed-through). Sign-off's own top-level figures:
setup +95.8 and +33.9 ps, hold +14.1 and +14.4 ps (hold at FF inside the
partitions is flat timing's +10.8 ps, as before).

Routing with every other net held
---------------------------------

The detailed router reroutes the neighbours of what it routes, and the
clock trunks that the partitions' schedule rests on, and fixed or
dont_touch wires do not hold them (sign-off's closing notes). The stage
therefore routes in a scratch session: every net that the record leaves
alone becomes a special net there, its wiring copied shape by shape into
special wiring (18,717 and 18,573 nets, 312,276 and 301,391 shapes), so the
router takes it as fixed. Global routing then sees only the 34 changed
nets. ``scripts/eco_splice.py`` carries their wiring back as wire-encoder
commands into the patched database, which keeps every other net's entry as
release 1.4 wrote it, and checks afterwards that the changed nets of the
written DEF are exactly as routed. The filler step adds no cell.

.. list-table::
   :header-rows: 1

   * - figure
     - 937.5 MHz
     - 1,066.7 MHz
   * - nets rerouted (sign-off's frozen figure), bound
     - 34, 34
     - 34, 34
   * - cells added, removed, moved, resized
     - 0
     - 0
   * - wire of the changed nets, vias
     - 491 um, 485
     - 542 um, 439
   * - router violations
     - 0
     - 0
   * - DEF lines that differ from release 1.4's
     - the changed nets' entries and the net count only
     - the same
   * - clock schedule at SS, by partition (release 1.4)
     - 23.8, 20.4, 19.6, 23.5 (24.0, 20.5, 19.8, 23.6)
     - 26.5, 22.7, 22.7, 26.2 (26.6, 22.7, 22.7, 26.3)
   * - clock schedule at FF (release 1.4)
     - 20.5, 17.1, 16.4, 20.1 (20.6, 17.3, 16.6, 20.3)
     - 25.2, 21.5, 21.5, 24.9 (25.2, 21.6, 21.6, 24.9)

The offsets move by 0.2 ps at most. The tree's wiring is the release's; the
final stage picks its port reference register again from the routed
arrivals, and the two connected spare flops now count among the
registers it averages, so ``clk``'s reference moved from
``kept_valid[21]`` to ``kept_position[5]``. Flat timing, whose reference is
its own, reads the partitions' offsets within 0.1 ps of release 1.4's.

Masks
-----

``make rev2-gds-compare`` (``scripts/gds_layers.py``) compares each
revision-2 GDS with release 1.4's of its grade, cell by cell, every layer
and every instance placement. At both grades 13 drawing layers differ, all
in the top cell's own wiring and via instances: M1 to M7 and V1 to V6. The
base layers (well to V0, SDT, the Vt layers and the boundary), V7, M8, V8
and M9 are unchanged, so are every pin and label layer and every cell of
the partitions. M1 changes only by the lower plates of new VIA12s.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - 937.5 MHz
     - 1,066.7 MHz
   * - sign-off of ``moorea_rob_rev2``, ``moorea_rob_1066_rev2`` with ``--record``
     - SIGNOFF PASS, 31 checks (about 25 min beside the other grade's)
     - SIGNOFF PASS, 31 checks
   * - equivalence of the ECO's netlist with the patched RTL's synthesis, and the RTL comparison
     - pass
     - pass
   * - bench on RTL and both netlists, coverage, mutants
     - 17 of 17 runs; 99.1% lines, 98.3% branches; 27 of 30 and 18 of 20
     - 17 of 17 runs; 99.1% lines, 98.1% branches; 27 of 30 and 18 of 20
   * - scan shift, zero-delay and on SDF at SS and FF
     - 8 of 8 chains, lengths as release 1.4
     - 8 of 8 chains
   * - capture at speed on SDF, SS and FF
     - pass
     - pass
   * - TAP bench, zero-delay and on SDF (IDCODE 0x24D52001)
     - 38 of 38 checks
     - 38 of 38 checks
   * - MBIST fault runs on the final netlists
     - pass (4 starts, 3 runs)
     - pass
   * - four-state reset, RTL, synthesized and final netlists
     - 74 outputs known, ``MBIST_STATUS`` reads 0
     - the same
   * - flat timing, every mode
     - setup +42.1 ps (floor 15), contract least +16.6 ps
     - setup +29.1 ps, contract least +21.6 ps
   * - hold count, view against flat
     - within 2 ps at every group
     - within 2 ps at every group
   * - hold buffers
     - 737, none added by the ECO
     - 900, none added by the ECO
   * - spare check, revision-2 form
     - 13 cells in 6 sets wired as recorded; 22 of 28 sets whole and unused;
       largest distance to one 37.15 um (a figure)
     - 13 cells in 5 sets wired as recorded; 25 of 30 sets whole and unused;
       31.70 um
   * - hand-off views written and read back
     - 20 of 20
     - 20 of 20
   * - masks
     - 13 layers changed, base and M8/M9 unchanged
     - the same

The spare check's distance to a whole unused set is now over 15 um at
both grades: the sets used sit where the change is, and their reach covered
the MBIST control and the AHB registers. A later change there would use the
unused cells of the same sets.

Run times
---------

The ECO stage takes about 15 s a grade (connection, estimate, scratch
routing 1 s, splice, final stage 6 s with the GDS merge), the revision's
synthesis about 2 minutes, and sign-off about 25 minutes a level with the
other grade's beside it, most of it in DRC and the mutants.

What failed on the way
----------------------

- The first record named the OA331's third-group input C; the cell's pin is
  C1. The connection step stops on a pin that a cell lacks.
- The first way back from the scratch session read the whole spliced DEF
  into a new database. That round trip dropped the two NETS entries under
  which release 1.4's DEF lists the spare cells' supply pins, so the DEF
  differed from the release's beyond the changed nets. ``read_def
  -incremental`` of the changed nets alone left them unrouted. The wiring
  now goes back through the wire encoder into the patched database.
- The first sign-off of each revision-2 level ran before the bench carried
  revision 2 and failed bench, coverage, gate simulation, mutants and the
  SRAM fault (which needs a passing bench to turn), as expected; every
  layout check, equivalence and the RTL comparison passed in that run.
- The picture step got a relative path from the command line and could not
  find the DEF from its own folder; make now passes absolute paths.

Not checked: the clock tree's wiring is compared by the DEF (every other
net's entry identical) and by the schedule's figures, not by sign-off's
frozen clock-tree item, which compares cells, places and sinks.
