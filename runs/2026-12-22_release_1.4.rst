Release 1.4
===========

Release 1.4 is built from commit ``bdbf993``: the 937.5 MHz grade on
layouts L and the 1,066.7 MHz grade on layouts M, with the clock schedule
at the partition boundary (``2026-12-22_clock_schedule.rst``) and the
partition's output budgets counted from the mean clock arrival in the
layout (``2026-12-22_setup_1066.rst``). The commit holds every build input
and the figures that sign-off's record check compares with
(``runs/signoff.csv``), recorded on the same layouts in the working
checkout by whole sign-off runs with ``--record``, each of which passed.

Clean runs
----------

Two clean checkouts of ``bdbf993`` ran side by side in folders beside the
working checkout, each with an empty HOME and 4 threads, while the working
checkout ran the release bars, the hand-off and its read-back. ``.ci/run``
passed on a clean clone of ``bdbf993`` with an empty HOME in 403 s.

.. list-table::
   :header-rows: 1

   * - command
     - time
     - result
   * - ``make signoff``
     - 38 min 26 s
     - ``rob_bank`` and ``moorea_rob`` SIGNOFF PASS (30 and 31 checks, lock
       and record included); every own check passes
   * - ``make signoff GRADE=1066``
     - 38 min 8 s
     - ``rob_bank_1066`` and ``moorea_rob_1066`` SIGNOFF PASS (30 and 31
       checks); every own check passes

Each clean build gave the same final DEFs as the working checkout's runs
that recorded the figures (md5, first 12 digits): ``rob_bank.def``
``2fafd56f4b9e`` and ``6_final.def`` ``92d41711e5a2`` at 937.5 MHz,
``2ef991cb9ffe`` and ``d1c540f3fa44`` at 1,066.7 MHz. The verdict lines and
figures of the four whole sign-offs are in ``signoff_rob_bank.txt``,
``signoff_moorea_rob.txt``, ``signoff_rob_bank_1066.txt`` and
``signoff_moorea_rob_1066.txt``. ``make signoff`` now runs ``make
hold-view-compare`` and ``make hold-buffers`` with the other own checks.

Own checks of the clean runs:

.. list-table::
   :header-rows: 1

   * - check
     - 937.5 MHz (layouts L)
     - 1,066.7 MHz (layouts M)
   * - flat timing, every mode
     - PASS; setup +42.1 ps at SS
     - PASS; setup +29.2 ps at SS
   * - partition hold budgets (flat timing)
     - every group met, the least by 16.3 ps
     - every group met, the least by 21.5 ps
   * - view-based count against flat timing
     - PASS, every group within 2 ps
     - PASS, every group within 2 ps
   * - top hold buffers (tree, shift, global route)
     - 737 (169, 426, 142)
     - 900 (209, 520, 171)
   * - static IR drop at the workload
     - 0.41%, 1.63%, 2.03% together
     - 0.46%, 1.54%, 2.01% together
   * - SRAM read and write clocks
     - within 45.6 ps (SS)
     - within 53.0 ps (SS)
   * - spare cells
     - PASS, 13.64 and 14.10 um
     - PASS, 13.47 and 14.04 um
   * - scan capture on SDF at SS
     - 10,280 bits, none differing
     - 10,296 bits, none differing
   * - TAP on the final netlists and on SDF
     - 35 of 35 checks
     - 35 of 35 checks

Release bars
------------

``signoff run --release`` on the working checkout's layouts, each with its
own output folder: ``rob_bank`` and ``rob_bank_1066`` SIGNOFF PASS (30
checks each), ``moorea_rob`` and ``moorea_rob_1066`` SIGNOFF PASS (31
checks each). The top's DRC read 102 of its 506 windows in the default
draw, as on layout J, so the row in ``signoff/pending`` stays.

Hand-off and self-test
----------------------

``make handoff`` and ``make handoff-readback`` passed 20 of 20 items at both
grades. ``make check-selftest`` first failed its capture reference at both
grades: the working checkout's SDF files were written before the last
rebuild of the tops (the shift session's buffers kept), so they no longer
matched the netlist (one cell type and 640 wires unresolved). The clean
runs, which write their SDF from their own netlists, passed the timed
simulations. After ``make sdf-write`` the self-test passed at both grades, every bad input failing for its reason.

Open
----

* ``drc_windows_moorea_rob``: sign-off's sampled DRC reads 102 of the top's
  506 windows in its default draw.
* ``clock_schedule_off_edge_moorea_rob``: with the schedule moved 8 ps either
  way, the 937.5 MHz top needs 322 and 431 hold buffers at partition pins,
  against 300 (clock-schedule record).
