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

What limits the drop is the thin M9 and M8 (1.6 um straps on a 50 um pitch
a rail) and the 1.4 W/mm2 of the partitions, whose M6 pins are fed through
M7 straps of 0.544 um every 10.8 um. The next step is attempt B together
with denser M7 over the partitions, with DRC run on it.
