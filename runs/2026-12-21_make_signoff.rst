make signoff on the final layouts
=================================

``make signoff`` ran from a clean clone of commit ``cb37d21`` with an empty
HOME and 4 threads, and again from a clean clone of ``a009b2e``, the
release, which changed only records and a listing script. It built both levels from RTL to GDS, ran the whole
sign-off of the partition and then of the top, and then every own check.
It took 43 minutes (``real 43m18s``) on ``cb37d21``, against 98 minutes on
``80e7068``; the top's whole sign-off took 26 minutes of it, most of them
in DRC and the mutant runs. On ``a009b2e`` it took 54 minutes
(``real 54m24s``), beside nine other sign-off runs on the same 15 cores,
and gave the same verdicts, figures and own-check lines.

Both clean builds gave the same final DEFs as the build in which layout E
was made (``rob_bank.def`` ``2912e27a091f``, ``6_final.def`` ``b23b686ba776``,
first 12 digits of md5).

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``signoff-rob_bank``
     - SIGNOFF PASS, 29 checks; setup +42.1 ps, hold +9.5 ps, IR 0.41%
   * - ``signoff-moorea_rob``
     - SIGNOFF PASS, 30 checks (record 19 of 19); setup +105.1 ps, hold
       +14.3 ps, IR 1.65%
   * - ``scan-sim-rob_bank``, ``scan-sim-moorea_rob``
     - 8 of 8 chains at each level
   * - ``tap-sim``
     - 35 of 35 checks
   * - ``mbist-faults-final``
     - 12 of 12 runs
   * - ``xcheck``
     - 74 control outputs known after reset, RTL and netlists
   * - ``flat-timing``
     - every mode passes; setup +37.8 ps at SS, hold +11.4 ps at FF
   * - ``check-targets``
     - fails on the partition utilization alone (58.3%, listed in
       ``signoff/pending``)
   * - ``check-floorplan-routed``
     - 0 failed

The verdict lines::

    SIGNOFF PASS rob_bank: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    SIGNOFF PASS moorea_rob: 30 passed; not applicable: lock, frozen, antenna, rebuilt
    FAIL utilization/partition: 58.3% of the 44.39 x 88.83 um core, cells and SRAMs (target 52% within 3 points)
    PASS ir/total: 2.06% top and partition together (at most 2.4%)
    targets: 1 failed (utilization/partition)
    make signoff: failed: check-targets

The lock check compares the limits with the locked copies, which lie
outside the clone's folder, so it printed N/A there (and its line is left
out of the excerpts). The working checkout ran it (``signoff run --only
lock``, LOCK PASS at both levels).

In the same clean checkout, ``make handoff`` then built every view from the
final layouts and ``make handoff-readback`` read all 18 back (2 minutes
34 seconds for both).

``runs/signoff_rob_bank.txt`` and ``runs/signoff_moorea_rob.txt`` hold the
check lines and figures of both sign-offs on ``a009b2e``.
