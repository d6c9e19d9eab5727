Release 1.3
===========

Release 1.3 is built from commit ``14b5e14``: the 937.5 MHz grade on
layouts J and the 1,066.7 MHz grade on layouts K, with spare cells in both
levels (``2026-12-21_spare_cells.rst``), the timed simulations mended at
their causes (``2026-12-21_timed_sim_causes.rst``,
``2026-12-21_negative_delays.rst``) and the partition-pin hold target of
``2026-12-21_feedthrough_hold.rst``. The commit holds every build input and
the figures that sign-off's record check compares with
(``runs/signoff.csv``), recorded on the same layouts in the working
checkout by whole sign-off runs with ``--record``, each of which passed.

Clean runs
----------

Two clean checkouts of ``14b5e14`` ran side by side in folders beside the
working checkout, each with an empty HOME and 4 threads, while the working
checkout ran the release bars, ``check-selftest`` of both grades and CI:

.. list-table::
   :header-rows: 1

   * - command
     - time
     - result
   * - ``make signoff``
     - 57 min 9 s
     - ``rob_bank`` and ``moorea_rob`` SIGNOFF PASS (30 and 31 checks, lock
       and record included); every own check passes
   * - ``make signoff GRADE=1066``
     - 57 min 2 s
     - ``rob_bank_1066`` and ``moorea_rob_1066`` SIGNOFF PASS (30 and 31
       checks); every own check passes

Each clean build gave the same final DEFs as the working checkout's runs
that recorded the figures (md5, first 12 digits): ``rob_bank.def``
``f7f0d16a79c8`` and ``6_final.def`` ``d9ae0d6420c1`` at 937.5 MHz,
``b5329e609c52`` and ``99340c58e239`` at 1,066.7 MHz. The verdict lines and
figures of the four whole sign-offs are in ``signoff_rob_bank.txt``,
``signoff_moorea_rob.txt``, ``signoff_rob_bank_1066.txt`` and
``signoff_moorea_rob_1066.txt``.

Own checks of the clean runs:

.. list-table::
   :header-rows: 1

   * - check
     - 937.5 MHz (layouts J)
     - 1,066.7 MHz (layouts K)
   * - scan shift, zero-delay
     - 8 of 8 chains at each level
     - 8 of 8 chains at each level
   * - TAP on the final netlists
     - 35 of 35 checks
     - 35 of 35 checks at 0.9375 ns
   * - MBIST fault runs on the final netlists
     - PASS, 12 of 12 runs
     - PASS, 12 of 12 runs
   * - timed runs on SDF
     - 8 of 8 runs pass: every chain of both levels at SS and FF, capture
       10,272 of 10,272 bits at SS and FF, the TAP bench at SS and FF
     - 8 of 8 runs pass, capture 10,280 of 10,280 bits
   * - negative path delays in the timed runs' SDF
     - none
     - none
   * - four-state reset
     - 74 control outputs known, RTL and netlists
     - the same
   * - flat timing, every mode
     - setup +99.2 ps at SS, hold +9.6 ps at FF; gather loop +180.4 and
       +252.6 ps; hold budgets met, the least by 5.5 ps
     - setup +36.1 ps, hold +7.2 ps; gather loop +85.6 and +78.7 ps; hold
       budgets met, the least by 4.6 ps
   * - SRAM clocks
     - 51.7 ps at most against 150 ps
     - 42.6 ps at most
   * - targets
     - SLVT 3.1% and 5.3%; IR 0.41% and 1.64%, 2.05% together; SRAMs at
       4.96 and 3.13 mW at least; chains 245 to 246 and 1,268, hops 20.3
       and 22.6 um; utilization 54.7%
     - SLVT 4.5% and 5.2%; IR 0.46% and 1.59%, 2.05% together; SRAMs at
       5.61 and 3.54 mW at least; chains 245 to 246 and 1,268 to 1,269,
       hops 16.4 and 24.9 um; utilization 54.7%
   * - floorplan of the routed top and partition
     - PASS
     - PASS
   * - spare cells
     - PASS, 13.45 and 13.60 um
     - PASS, 13.37 and 14.12 um

Every timed run applied every cell, IOPATH, wire and timing check of its
SDF, counted no violation and clamped no delay (a line of each run):

.. list-table::
   :header-rows: 1

   * - run
     - applied (cells, IOPATH, wires, checks)
     - not counted: data checks of synchronizer first stages
   * - 937.5 MHz, ``rob_bank`` shift, SS and FF
     - 12,884, 78,291, 37,482, 83,439
     - 0
   * - 937.5 MHz, top shift and capture, SS and FF
     - 70,163, 467,638, 190,535, 430,236
     - 0
   * - 937.5 MHz, TAP bench, SS / FF
     - the same
     - 5 / 4 (``u_ahb.u_request_sync.stage1``, ``u_ahb.u_acknowledge_sync.stage1``)
   * - 1,066.7 MHz, ``rob_bank`` shift, SS and FF
     - 12,768, 76,094, 37,420, 83,481
     - 0
   * - 1,066.7 MHz, top shift and capture, SS and FF
     - 69,941, 476,963, 190,378, 430,285
     - 0
   * - 1,066.7 MHz, TAP bench, SS / FF
     - the same
     - 12 / 2 (the same two stages)

Release bars
------------

``signoff run --release`` ran on all four levels in the working checkout on
the same layouts, each in a build folder of its own with 2 threads:

.. list-table::
   :header-rows: 1

   * - level
     - verdict
   * - ``rob_bank``
     - SIGNOFF PASS, 30 checks, lock and record included
   * - ``moorea_rob``
     - SIGNOFF PASS, 31 checks
   * - ``rob_bank_1066``
     - SIGNOFF PASS, 30 checks
   * - ``moorea_rob_1066``
     - SIGNOFF PASS, 31 checks

Bad inputs and CI
-----------------

``make check-selftest`` ran in the working checkout on layouts J and K, and
every check failed on its bad input at both grades. At the release commit
the spare check's distance input (``spare_01`` taken out) passed on K,
because every cell there lay within reach of another set. It now takes out
every set but ``spare_00`` (``57e20c0``), which changes no build input, and
fails at both grades (61.4 and 61.7 um). The capture check's bad input is
built from each layout's reference run, and the timed shift check's from the
layout's lockup latches. ``.ci/run`` on a clean clone of ``57e20c0`` with an
empty HOME passed in 727 s, and on ``53e1c13``, which adds the release's
documents, in 556 s.

Changes after the release
-------------------------

After the release, the clock-tree stage's reading of each partition clock
pin became one proc that the stage and ``make hold-view-compare`` share
(``681e205``), the simulator probe's two case definitions became one, and
the spare check took the planner's netlist reader. The tops of both grades
rebuilt from ``681e205`` in the working checkout from their clock-tree
stage on gave the same final DEFs (``d9ae0d6420c1``, ``99340c58e239``),
``make sdf-probe`` gave its 72 expected lines, and ``check-selftest`` passed
at 937.5 MHz.

Hand-off views
--------------

``make handoff`` and ``make handoff-readback`` ran for both grades in the
working checkout: 20 of 20 views read back at each grade, the spare-cell
listing among them.

Open
----

Two rows stand in ``signoff/pending``: the share of the top's DRC windows
that sign-off's draws read (102 of 506 in the default draw of J, a tool
row), and the partition-pin hold comparison, which misses its 2 ps on J
and K (``2026-12-21_feedthrough_hold.rst``). Neither is a sign-off check
that fails.
