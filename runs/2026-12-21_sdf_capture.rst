Scan capture on SDF of the final netlists
=========================================

The timed runs so far only shifted the chains, so capture at the functional
period had been timed statically but never simulated. ``make
sdf-capture-moorea_rob-ss`` and ``-ff`` (part of ``make sdf-sim``) load a
random pattern (seed 1) into every chain of the top with its four partitions
at the shift timing, drop ``scan_en``, give ``clk`` alone a launch and a
capture pulse at the grade's period and unload, on the capture mode's SDF.
The same bench run zero-delay gives the expected bits, and a third run
without the capture pulse shows which flops took a new value at the capture
edge. The runs were made at ``d4e8292`` with the changes not yet committed,
on the signed-off layouts of both grades (top ``6_final.v`` sha256
``0e6880d228a9`` and partition ``rob_bank.v`` ``44074e6b1fbe`` at 937.5 MHz,
``7c0e4ff28387`` and ``c509c19c3fc6`` at 1,066.7 MHz).

Bench
-----

``scan_en`` falls 5 ns after the last load edge, the launch pulse comes 10 ns
later, and ``scan_en`` rises 10 ns after the capture pulse. The period is cut
to the bench's whole picosecond (1,066 ps and 937 ps), so the capture is never
slower than the grade's. ``hclk`` and ``tck`` stay low, ``test_mode`` is 1 and
the resets are held off as in the shift runs. The unload runs 16 cycles past
the longest chain, and those bits must come out of the zero-delay run as
shifted in, which confirms that each bit is read at the right chain
position.

The zero-delay run uses the shift simulation's cell models, whose flops
update after every clock edge of the time step, so the zero-delay clock tree
cannot race them. The kit's own models with paths and checks off gave the
same 10,184 bits on the 937.5 MHz layout, so no race was seen either way.

Results
-------

.. list-table::
   :header-rows: 1

   * - grade, corner
     - bits compared
     - differ
     - flops changed in capture
     - at the capture edge
     - unknown
     - violations
     - run time
     - result
   * - 937.5 MHz, SS
     - 10,184
     - 0
     - 3,026 of 10,049
     - 298
     - 214
     - 0
     - 74 s
     - PASS
   * - 937.5 MHz, FF
     - 10,184
     - 0
     - 3,026
     - 298
     - 214
     - 0
     - 73 s
     - PASS
   * - 1,066.7 MHz, SS
     - 10,184
     - 0
     - 2,241
     - 401
     - 26
     - 0
     - 68 s
     - PASS
   * - 1,066.7 MHz, FF
     - 10,184
     - 0
     - 2,241
     - 401
     - 26
     - 0
     - 65 s
     - PASS

Run time is the whole make target, with its three simulations, on a shared
machine. The unknown bits are the same in the timed and the zero-delay run.
At 937.5 MHz they are the flush address, PC, cause, cluster and slot with
their port flops (read from the PC store and the exception record SRAM) and
two MBIST fail bits. At 1,066.7 MHz they are free-list registers of the
partitions, fed from the micro-op SRAMs, and MBIST fail bits::

    PASS chain 7: 1257 flops, 341 changed in capture, 67 at the capture edge, 135 unknown, 0 of 1273 bits differ
    timed scan capture moorea_rob-ss: 10184 bits compared, 0 differ, 214 unknown in the timed run and 214 in the zero-delay run; 3026 of 10049 flops changed value in capture, 298 at the capture edge (launched at speed), 214 unknown after it; 8 chains passed, 0 failed

The simulator applied the capture mode's file as it did the shift mode's:
every cell and IOPATH, every INTERCONNECT but 6 of the 248 to the top's ports
(16 at 1,066.7 MHz, as in that grade's shift runs), and every timing check,
with 338 empty rise values on the clock gates' conditional arcs and the
SRAMs' 1,460 checks reported only. The 9,974 negative-limit checks that it
calls infeasible at SS (9,910 at 1,066.7 MHz, 9,878 at FF) are the holds of
``SE`` falling under ``adacond2`` on the scan flops, which it applies with
their hold at 0 instead of their negative limit (the record *Negative-limit
checks that the simulator calls infeasible*). ``scan_en`` falls 10 ns from
any clock edge here, so neither form of the check could fire.

How close to the period
-----------------------

The same SS run on the 937.5 MHz files with a shorter clock shows how much
of the period the pattern's paths use, and that the comparison catches a
late path that no timing check flags.

.. list-table::
   :header-rows: 1

   * - period (ns)
     - violations
     - bits that differ
   * - 1.0667, 0.9, 0.8
     - 0
     - 0
   * - 0.7
     - 0
     - 6
   * - 0.65
     - 5
     - 9
   * - 0.6
     - 38
     - many
   * - 0.4
     - 74
     - many

At 0.7 ns six flops of ``u_exception_store`` take the old value with no
violation, since their data arrives after the edge by more than the hold
limit. The longest path that this pattern toggles therefore ends between 0.7
and 0.8 ns at SS, well inside the period. Static timing puts the worst
capture path at +36.4 ps at SS, which one random pattern does not reach.

Bad input
---------

``sdf_capture_slow_path.sed`` puts 1.1 ns on the wire into
``u_flush.hold_in[3]/D`` in the SS file, a flop that takes a new value at the
capture edge on both layouts. The run then fails on that bit alone, at both
grades::

    FAIL chain 6: unload cycle 1089 (flop 166 from scan-in): timed 1, zero-delay 0
    timed scan capture moorea_rob-ss: 10184 bits compared, 1 differ, ...; 7 chains passed, 1 failed

Not checked
-----------

* One pattern with the functional inputs at 0, so about 300 to 400 flops
  see an at-speed transition, and the critical paths are not among them.
* Capture on ``hclk`` and ``tck``, which the specification's one clock per
  capture allows, and the AHB and TAP flops at speed.
* The flops that take SRAM read data, which stay unknown because no pattern
  writes the SRAMs first.
* The capture runs of the partition alone, and whether the writer applies
  the SDC's derates to the delays it writes.
* The whole ``check-selftest``: its new step was run by hand with the same
  commands at both grades.
