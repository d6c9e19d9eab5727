Release 1.2
===========

Release 1.2 is built from commit ``5e3848c``: the 937.5 MHz grade on
layouts H and the 1,066.7 MHz grade on layouts I, with the partition within
its utilization target (``2026-12-21_rob_bank_area.rst``). The commit holds
every build input and the figures that sign-off's record check compares
with (``runs/signoff.csv``), recorded on the same layouts in the working
checkout by whole sign-off runs with ``--record``, each of which passed.

Clean runs
----------

Two clean checkouts of ``5e3848c`` ran side by side in folders beside the
working checkout, each with an empty HOME and 4 threads, while the working
checkout ran the release bars of the 1,066.7 MHz top:

.. list-table::
   :header-rows: 1

   * - command
     - time
     - result
   * - ``make signoff``
     - 46 min 28 s
     - ``rob_bank`` and ``moorea_rob`` SIGNOFF PASS (30 and 31 checks, lock
       and record included); every own check passes but ``sdf-sim``, so
       the target fails at the end
   * - ``make signoff GRADE=1066``
     - 46 min 1 s
     - ``rob_bank_1066`` and ``moorea_rob_1066`` SIGNOFF PASS (30 and 31
       checks); every own check passes but ``sdf-sim``

Each clean build gave the same final DEFs as the working checkout's runs
that recorded the figures (md5, first 12 digits): ``rob_bank.def``
``f363d6a93b22`` and ``6_final.def`` ``e4f89fb6c682`` at 937.5 MHz,
``b0217fe745a1`` and ``5b4419ec8777`` at 1,066.7 MHz. The verdict lines and
figures of the four whole sign-offs are in ``signoff_rob_bank.txt``,
``signoff_moorea_rob.txt``, ``signoff_rob_bank_1066.txt`` and
``signoff_moorea_rob_1066.txt``.

Own checks of the clean runs:

.. list-table::
   :header-rows: 1

   * - check
     - 937.5 MHz (layouts H)
     - 1,066.7 MHz (layouts I)
   * - scan shift, zero-delay
     - 8 of 8 chains at each level
     - 8 of 8 chains at each level
   * - TAP on the final netlists
     - 35 of 35 checks
     - 35 of 35 checks at 0.9375 ns
   * - MBIST fault runs on the final netlists
     - PASS
     - PASS
   * - timed runs on SDF
     - every chain of both levels at SS and FF; capture 10,184 of 10,184
       bits at SS and FF; the TAP bench passes at SS and FF, but its runs
       count 1 (SS) and 2 (FF) violations at ``u_ahb.response_data[29]``
       during the AHB reads: **FAIL**
     - every chain and every captured bit as at 937.5 MHz, MBIST passes;
       the runs at FF fail on 6 negative IOPATH delays that the simulator
       clamps to 0 (3 in the partition's file), and the top's shift and
       capture runs on a hold check of ``u_tap.tdo`` 29 to 59 ps after
       time 0: **FAIL**
   * - four-state reset
     - 74 control outputs known, RTL and netlists
     - the same
   * - flat timing, every mode
     - setup +69.2 ps at SS, hold +10.5 ps at FF; gather loop +176.0 and
       +227.7 ps; hold budgets met, the least by 8.4 ps
     - setup +37.3 ps, hold +10.0 ps; gather loop +139.3 and +147.5 ps;
       hold budgets met, the least by 4.6 ps
   * - SRAM clocks
     - 43.7 ps at most against 150 ps
     - 40.7 ps at most
   * - targets
     - SLVT 4.1% and 6.6%; IR 0.41% and 1.63%, 2.04% together; SRAMs at
       4.96 and 3.13 mW at least; chains 243 to 244 and 1,256 to 1,257,
       hops 18.3 and 21.2 um; utilization 53.3%
     - SLVT 3.5% and 8.4%; IR 0.46% and 1.66%, 2.12% together; SRAMs at
       5.61 and 3.54 mW at least; chains as at 937.5 MHz, hops 18.8 and
       21.9 um; utilization 52.9%
   * - floorplan of the routed top and partition
     - PASS
     - PASS

The timed runs' misses stand in ``signoff/pending`` (``sdf_sim``). At
937.5 MHz the checks that fire are the unconditional ``SI`` setup and hold
checks of ``u_ahb.response_data[29]`` (limits 12 ps at SS, as in the SDF's
``(SETUP (negedge SI) (posedge CLK) ...)``). That flop is the first ``clk``
flop of chain 0 after the lockup latch out of the ``hclk`` segment, whose
last flop is ``u_ahb.state[0]``. During the bench's AHB reads that flop
changes, the latch passes it, and ``SI`` moves near a ``clk`` edge while
``scan_en`` is 0, so the flop does not use it; the cell's checks of ``SI``
that are conditioned on ``SE`` do not fire. The bench reads the right
values. At 1,066.7 MHz the clamped delays are the fast falling
``C1`` to ``Y`` arcs of AOI322xp5 and OAI322xp33 cells, up to 0.68 ps below
0, and the ``tdo`` flop's check fires while the netlist settles from
unknown at time 0, before the benches' first stimulus at 1 ns. Neither was
mended, because each would need another clean run of both grades.

Release bars
------------

``signoff run --release`` ran on all four levels in the working checkout on
the same layouts, each in a build folder of its own with 4 threads:

.. list-table::
   :header-rows: 1

   * - level
     - verdict
   * - ``rob_bank``
     - SIGNOFF PASS, 30 checks, lock and record included; mutants 26 of 30
       and 18 of 20
   * - ``moorea_rob``
     - SIGNOFF PASS, 31 checks; mutants 27 of 30 and 16 of 20, since the
       MBIST fault runs of the extra bench do not count at a release
   * - ``rob_bank_1066``
     - SIGNOFF PASS, 30 checks; mutants as at 937.5 MHz
   * - ``moorea_rob_1066``
     - SIGNOFF PASS, 31 checks; mutants as at 937.5 MHz

Bad inputs
----------

``make check-selftest`` ran in the 937.5 MHz clean build after ``make
handoff`` there, and every check failed on its bad input. The capture
check's bad input had named ``u_flush.hold_in[3]``, which takes no new
value at the capture edge on layout H, so it first passed; it now names
``u_flush.hold_in[2]`` and fails chain 6 on that one bit.

Hand-off views
--------------

``make handoff`` and ``make handoff-readback`` ran for both grades in the
working checkout on layouts H and I: every view was written, and the
read-back passed 20 of 20 items at each grade.

Not run or open
---------------

The top's DRC windows stay in ``signoff/pending`` (``tool:``): each grade's
top was read on its default draw of 102 of 506 windows only. The
partitions' DRC draws read 42 of 50 windows at each grade over three draws
(``2026-12-21_drc_windows.rst``).
