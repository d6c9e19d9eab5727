Top static IR drop
==================

The whole sign-off of layout D (commit ``5b80c57``) failed ``ir`` at 2.44%
on VDD and 2.30% on VSS against the top's 1.8% share, at the PC store's
SRAM. That run counted the partitions at 0 mW, because the partition's own
run was being rewritten when the top run read it. With the partitions at
the 13.71 mW of their own run, the same layout reads 3.85% on VDD (27.0 mV
at ``u_bank1``, at the far end of the bottom arm) and 3.39% on VSS (23.7 mV
at ``u_bank2``). The block draws 68.6 mW over its 0.049 mm2, about
1.4 W/mm2.

.. list-table::
   :header-rows: 1

   * - attempt
     - VDD
     - VSS
     - worst point
     - status
   * - layout D, partitions at 13.71 mW, one feed point a bump
     - 3.85%
     - 3.39%
     - ``u_bank1``, ``u_bank2``
     - as built
   * - A: each SRAM its own grid, 7 M5 pairs at 1.08 um, no halo
     - 3.85%
     - 3.40%
     - ``u_bank1``, ``u_bank2``; SRAMs down from 17.1 to 14.2 mV
     - not adopted
   * - B: A plus a second M8 and M9 strap of each rail every 50 um
     - 3.33%
     - 2.61%
     - ``u_bank1``, ``u_bank2``; SRAMs at 12.0 mV (1.71%)
     - not adopted: DRC did not finish (51 of 102 windows)
   * - C: layout D, each bump fed over its landing pad
     - 3.85%
     - 3.39%
     - ``u_bank1``, ``u_bank2``, unchanged
     - not adopted: no effect
   * - D: A, M8 and M9 at 1.9 um every 10 um a rail, M7 pairs every 5.4 um
     - 1.66%
     - 1.59%
     - ``u_bank1`` at 11.6 mV
     - adopted at ``e7480b4``
   * - E: D with M7 left at 10.8 um
     - 1.91%
     - 1.57%
     - ``u_bank1``
     - not adopted: VDD over 1.8%

Attempts A and B were built in a build of their own from a changed
``flow/moorea_rob/pdn.tcl`` (grid, routing, macros, power and LVS passed;
setup +42.2 ps at SS and hold +33.1 ps at FF from the flow), and are not in
the repository because their DRC was not seen to pass. Their change, for
the next layout:

- an SRAM macro grid with ``-halo {0 0 0 0}``, seven M5 straps of each
  supply at a 1.08 um pitch from 0.516 um that stop 1.1 um short of the pin
  edge, joined to the SRAM's M4 rails and to M6;
- a second M8 and M9 strap of each rail every 50 um (VDD at 25 and 62.5 um,
  VSS at 37.5 and 50 um), each bump still on a crossing of its own rail.

Attempt C changed no metal. A bump lands on a pad, not on a point, so we
gave each bump up to five feed points 3.5 um apart along its M9 strap, over
a 14 um pad, where the strap runs (44 points a rail). The drop did not move
(3.852% against 3.852%), so the drop does not sit at the bumps but in the
grid between them and the partitions, and the single points were kept.

The thin M8 and M9 (1.6 um straps on a 50 um pitch a rail), the 1.4 W/mm2
of the partitions and the M7 straps of 0.544 um every 10.8 um that feed
their M6 pins limited the drop. The current file of the first row shows
where it sits. The largest currents, 3 to 9 mA, run along the M8 strap away
from each bump, and a 1.6 um strap of 0.4 ohm a square drops about 1 mV per
um at 4 mA. So the straps themselves had to grow. The rules allow straps of
up to 2 um on M8 and M9 with 1 um between them, and these layers carry no
signals, so attempt D gives each rail a 1.9 um strap every 10 um, the rails
5 um apart and each bump still on a crossing of its own rail. It also halves
the M7 pitch and keeps the SRAM grid of attempt A. D and E were routed in
builds of their own and read by ``signoff run --only ir``, and E shows that
the denser M7 is worth 0.25 points on VDD. The flow's final report of
attempt D gives setup +43.4 ps at SS and hold +27.6 ps at FF, against
+43.0 and +33.3 ps on layout D, with no router markers. The top routed with
attempt D's grid is called layout F below and in the README.

The whole sign-off of the top with this grid (layout F, commit ``e7480b4``)
passes ``ir``::

    PASS  ir           2 of 2 items passed
    drop/VDD: 1.6607 % (at most 1.8), 11.6 mV at u_bank1 (193.05, 51.117)
    drop/VSS: 1.5869 % (at most 1.8), 11.1 mV at u_bank2 (29.646, 169.047)

Its DRC passes as well, on the 102 windows that the deck reads.
