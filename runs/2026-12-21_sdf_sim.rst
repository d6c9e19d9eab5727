Scan shift and MBIST on SDF of the final netlists
==================================================

The specification (Scan) rests shift hold across the arms at FF on the
lockup latches at the segment ends, and until now every simulation of the
final netlists was zero-delay. These runs annotate the final netlists with
SDF written from the signed-off parasitics and simulate scan shift through
every chain at SS and FF, and the TAP bench with its MBIST runs at SS and
FF. The first runs were made on the 937.5 MHz layouts at ``0ab4932`` with
the speed-grade changes not yet committed (top ``6_final.v`` sha256
``0e6880d228a9``, partition ``rob_bank.v`` ``44074e6b1fbe``); the figures
below are those runs unless a row names another. The runs were repeated on
layout F and on the 1,066.7 MHz grade's layout G at ``963ac83`` (``make
sdf-write sdf-sim`` and ``GRADE=1066``), where every run passes, the TAP
bench at the grade's 0.9375 ns.

SDF
---

``make sdf-write`` reads both levels in the router's session, the top with
``u_bank0`` to ``u_bank3`` linked to the partition's netlist and given one
copy each of the partition's SPEF (``read_spef -path``), so that one file
covers the flat design. Each corner reads the kit's RVT, LVT and SLVT
Liberty of that corner and the SRAM's view, and the level's SDC of the mode
(``CLK_PERIOD_PS`` 1066.7) gives the port drivers and loads. The shift
mode's files serve the scan runs and the mbist mode's the TAP bench. The
three sessions took 7.5 s.

.. list-table::
   :header-rows: 1

   * - file
     - cells
     - IOPATH (under COND)
     - INTERCONNECT
     - timing checks
   * - ``rob_bank_shift_{ss,ff}.sdf``
     - 12,485
     - 137,712 (105,475)
     - 38,411
     - 82,767
   * - ``moorea_rob_{shift,mbist}_{ss,ff}.sdf``
     - 66,856
     - 699,434
     - 192,020
     - 426,253

The top's timing checks are 182,610 SETUP, 182,610 HOLD, 60,837 WIDTH, 88
RECOVERY, 88 REMOVAL and 20 PERIOD (the SRAMs' clocks), two thirds of them
under COND. The writer leaves out 84 arcs of the full adders from ``CON`` to
``SN``, because a Verilog path cannot start at an output::

    [WARNING STA-3198] write_sdf left out 84 cell delays that start at a pin that is not an input, such as _10079_/CON to _10079_/SN, because a Verilog specify path cannot start there.

Four drivers have no parasitics, the ``CON`` outputs of four full adders
that drive nothing.

Simulator
---------

The simulator applied the SDF on the kit's cell models with their specify
blocks, renamed for the LVT and SLVT cells and compiled at 1 ps, so no
open simulator was needed. Each run takes the slow value of every triple at
SS and the fast one at FF. Its own summary of the top's file at SS reads::

    cells 66856/66856 matched (0 not found, 0 CELLTYPE mismatch); IOPATH 699434 (699434 applied); INTERCONNECT/PORT 192020 (192014 applied, 0 unresolved); TIMINGCHECK 426253 (426253 applied); empty selected delval components 338; negative delays clamped 0; skipped constructs 0; parse errors 0; NTC (31.9) ... 9974 infeasible; macro shells: 10/10 matched (IOPATH 640 applied, TIMINGCHECK 2900, INTERCONNECT loads 1460)

.. list-table::
   :header-rows: 1

   * - SDF entries
     - applied
     - not applied
   * - IOPATH, with and without COND
     - all 699,434
     - 338 empty rise values, which the writer leaves empty on the clock
       gates' falling-only conditional arcs
   * - INTERCONNECT
     - 192,014 of 192,020
     - 6 wires from output buffers to the top's own output ports, with no
       reason given; the 8 to ``scan_out`` are applied
   * - SETUP, HOLD, WIDTH, RECOVERY, REMOVAL, PERIOD, with and without COND
     - all 426,253
     - none dropped, but 9,974 (9,878 at FF) act with a changed limit: the
       HOLD of ``SE`` falling under ``adacond2`` of each scan flop, which the
       simulator calls infeasible, acts at 0 instead of its negative limit
   * - the SRAM macros (a behavioral model without a specify block)
     - IOPATH ``rclk`` to ``rdata_out`` and the wires at their pins
     - their 1,460 checks are reported only and never make data unknown

Negative limits act (``-neg_tchk``) through delayed copies of the data and
clock pins. The simulator reports that 56,096 of 127,306 shifted checks are
looser than their own limit, since one delayed pin serves several checks,
so such a check may pass a change that its limit alone would flag. It also
reports that 9,974 cannot be met at all, without saying what it does with
them. A later probe (the record *Negative-limit checks that the simulator
calls infeasible*) found that each is the negative hold of ``SE`` falling
under ``adacond2`` on one scan flop, and that the simulator applies it with
its hold at 0, which widens its window to the clock edge. The same flop's
unconditional check on ``SE`` falling, applied as written, already covers
the added part, and no bench moves ``SE`` near an edge, so no result here
changes. At 1 ps the kit's 10 ps precision no longer rounds the FF values.

The kit's models check a scan flop's ``D`` and a clock gate's ``ENA`` whatever
``SE`` selects. In shift at SS this flagged two flops whose ``D`` changed 13 ps
before their clock while they were shifting (the AHB request's receivers,
whose ``D`` hold the shift mode's SDC leaves out for the same reason), and a
violation makes the flop unknown in these runs. The copies of the models that these
runs compile have those two checks act only while ``SE`` is low.

Scan shift
----------

``make sdf-sim`` shifts a random pattern through all eight chains with
``clk``, ``hclk`` and ``tck`` in phase at 10 ns, ``test_mode`` and
``scan_en`` at 1, and compares every bit out with the bits in. A violation
in a shift run fails it and makes the flop unknown.

.. list-table::
   :header-rows: 1

   * - level
     - corner
     - chains
     - violations
     - result
   * - ``rob_bank``
     - SS
     - 8 of 8, 244 to 243 flops
     - 0
     - PASS
   * - ``rob_bank``
     - FF
     - 8 of 8
     - 0
     - PASS
   * - ``moorea_rob`` with four partitions
     - SS
     - 8 of 8, 1,256 and 1,257 flops
     - 0
     - PASS
   * - ``moorea_rob`` with four partitions
     - FF
     - 8 of 8
     - 0
     - PASS

::

    PASS chain 0: 1256 flops, true, as chains.json states; the pattern arrives after exactly 1256 shift cycles
    PASS chain 7: 1257 flops, inverted, as chains.json states; the pattern arrives after exactly 1257 shift cycles
    timed scan shift moorea_rob-ff: 8 chains passed, 0 failed, 1353 cycles of 10 ns each

The bad input in ``check-selftest`` (``sdf_lockup_skew.sed``) gives the first
flop of ``u_bank0``'s segment 0 its clock 4.5 ns late and the top's lockup
latch before it its clock 3 ns late, so that the latch is still open at the
next rising edge. The data then runs through one flop a cycle early::

    FAIL chain 0: chains.json states 1256 flops, true; the pattern arrives after 1255 cycles

With only the flop's clock 4.5 ns late the latch holds the data and every
chain passes, and so do they with only the latch's clock 3 ns late.

MBIST
-----

The TAP bench runs at ``clk`` 1.0667 ns, ``hclk`` 2.5 ns and ``tck`` 20 ns
from every flop unknown. Its violations are reported only, those before the
resets are released (61.3 ns) are not counted, nor those on the first
stages of the synchronizers, which sample other clocks. At SS the TAP and
AHB checks pass, and both MBIST runs end with the slot 1 SRAM of every
partition failed::

    TAP FAIL MBIST from the TAP: TAP reads 0aaa, expected 000e (done, pass, source TAP, no SRAM failed)
    TAP FAIL MBIST from AHB: AHB reads 0aa2, expected 0006 (done, pass, source AHB, no SRAM failed)
    not counted: 422 before 61.3 ns, 4 on instances matching '_sync[.]stage1'

The March C- elements read and write one word on one edge, and the
specification (MBIST sequencing, SRAMs) relies on the read returning the old
word. Each macro has its own gated read and write clocks. In every
partition's ``u_sram1`` the write clock reaches the macro 0.8 to 0.9 ps
before the read clock at SS (0.5 to 0.6 ps at FF), so the behavioral model
writes first and the read returns the new word. In the other macros the two
edges fall in the same picosecond, or the read clock leads.

.. list-table::
   :header-rows: 1

   * - macro
     - ``rclk`` at SS (ps, early:late)
     - ``wclk`` at SS
   * - ``u_bank0/u_sram0``
     - 292.9:346.9
     - 293.0:347.0
   * - ``u_bank0/u_sram1``
     - 292.7:346.8
     - 291.9:345.9
   * - ``u_exception_sram``
     - 269.6:312.6
     - 269.5:312.0
   * - ``u_pc_store``
     - 274.8:319.3
     - 276.6:320.2

The macro has no check between ``rclk`` and ``wclk`` in its Liberty view,
so timing cannot see this, and the result rested on which of two clocks
won by less than a picosecond. The register-file model now takes a write
at the rising edge of ``wclk`` and lands it in the array at the falling
edge, which keeps the specification's rule (a read in the write's cycle
returns the old word) under the tree's skew, and the same runs then pass::

    TAP SUMMARY PASS: 35 checks in 16.35 us
    not counted: 422 before 61.3 ns, 4 on instances matching '_sync[.]stage1'
    timed TAP and MBIST run moorea_rob-ss: PASS

At FF on layout F, 12 violations fall before 61.3 ns and 4 on the first
stages, none after. The fault patches of the model still apply and still
fail the bench, and the zero-delay runs are unchanged. The integration
notes state the rule for the macro that replaces the kit's.

Not checked
-----------

* Capture (shift then one at-speed capture cycle) was not simulated in
  these runs; the shift runs check shift only. The capture runs came later
  (``2026-12-21_sdf_capture.rst``).
* The six INTERCONNECT entries to top output ports that the simulator did
  not apply, and the negative-limit checks that it reports as looser than
  their limit. The infeasible ones were probed later (the record
  *Negative-limit checks that the simulator calls infeasible*).
* The scan runs start from unknown flops and use one pattern (seed 1).
* Recovery and removal at the release of the resets, which the TAP bench's
  start does not exercise with the checks counted.
