Top scan, clock tree and routing
================================

Commit ``6637346``. History in run order; figures at SS for setup and FF
for hold.

Scan. A nearest-neighbour walk left a 132 um hop into the flush stage and
hops of 30 to 45 um near the AHB corner. The walk now weighs hops over
20 um twenty times, is improved by 2-opt and or-opt, sweeps the flush stage
last, and orders the small clock groups so that their gaps sit at lockup
latches. The falling-edge ``tdo`` flop stays out of the chains: as the first
element of chain 0 it failed shift setup by 354 ps, because it would take
``scan_in`` within half a shift cycle. Chains hold 1,256 and 1,257 flops.
One hop of 28.8 um into the flush stage remains (open).

Clock tree. Built first against the placed partition abstract, whose clock
pin carried 584 fF with a 524 ps slew; hold repair then stopped at its
buffer limit (3,345) on writeback and dispatch inputs clocked 50 ps late at
the partitions. With the routed partition views (insertion delay 200 to
310 ps, 10 fF pin) the tree gave 102 ps at the partition pins and 380 ps at
the top flops, 311 hold buffers, setup +28.6 ps, hold +8.8 ps.

Routing.

.. list-table::
   :header-rows: 1

   * - try
     - result
     - cause and fix
   * - 1
     - DRT-0073, 420 SRAM pins without access
     - SRAM origin on the 0.27 um row grid; SRAMs put on a 2.16 um grid
   * - 2
     - DRT-0073, 1,130 pins of ``u_bank2`` and ``u_bank3``
     - R180 pins off the M5 tracks; left arm moved right by 0.324 um
   * - 3
     - global route 30 tracks over, 142 after repair, all at ``u_bank0``'s
       top-interface corner
     - layer adjustment 0.25 to 0.10; then 0 overflow
   * - 4
     - 1,398 markers between notch-edge pins and the notch
     - pins on the notch edges stop 0.08 um short of the edge; 0 markers

Final layout C: setup +43.1 ps, hold +4.7 ps, TNS 0, 0 overflow, 0
markers, 15,873 cells (7,017 buffers) in 2,057 um2. Gather loop from
``u_bank1`` +156 ps and from ``u_bank2`` +278 ps (``u_bank0`` +302,
``u_bank3`` +264); flush outputs +198 ps; free-list outputs +155 ps. Clock
mean arrival 340 ps at SS and 176 ps at FF.

Shift hold. In shift the three clocks run in phase, and the hclk tree
(56 ps) and clk tree (290 ps) differ by about 270 ps at SS, so the AHB
request words crossing from hclk into clk miss hold by 129 ps on 32 ends.
A hold repair under the shift constraints after the tree fixes them, but
the repairs after global routing undo part of it. A 50 ps margin ran into
the hold buffer limit (3,707) and was dropped.

Layout D and the whole sign-off
-------------------------------

Layout D (commit ``5b80c57``) rebuilds the top from synthesis of the
current RTL. The reset synchronizers' stages now map to DFFASRHQNx1, which
has no scan twin, and stay out of the chains. The shift hold misses are gone
because the hold check from ``hclk`` to the D pins of the AHB request's 34
receivers is dropped in shift, where they capture SI (the constraint stops
if any receiver is not a scan flop). Shift hold is then +36.0 ps at SS and
+9.3 ps at FF, with the SI pins still timed (worst +53 ps). The flop after
the one hop over 25 um moves between its neighbours, and the longest top hop
is 17.3 um.

Whole sign-off on layout D (about 72 minutes): 28 checks pass, ``ir``
fails, ``levels`` and ``record`` are open.

::

    PASS  slack        78 of 78 items passed   setup +41.9 ps (SS), hold +9.3 ps (FF)
    PASS  drc          3 of 3 items passed     0 violations
    PASS  mutants      2 of 2 items passed
    PASS  faults       2 of 2 items passed
    FAIL  ir           0 of 2 items passed     VDD 2.44% (17.0 mV), VSS 2.30%, limit 1.8%
    OPEN  levels       the partition's run was rewriting its report when this run started
    SIGNOFF FAIL moorea_rob (not signed off): 28 passed; failed: ir; open: levels, record

Before the 3 mW allowance of each SRAM the drop was 1.13%. With it, the
worst point is ``u_pc_store``'s SRAM, whose current leaves its M4 rails
through the single 0.12 um M5 strap of each supply that crosses its 8.4 um
width. A later ``--only levels`` run passes on the same partition GDS.
