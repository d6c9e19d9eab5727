``make signoff`` from a clean checkout
======================================

``make signoff`` rebuilt both levels from the RTL to GDS, ran the whole
sign-off of each and then the project's own checks, on a fresh clone of
commit ``80e7068`` with an empty ``HOME`` and ``build/`` inside the clone.
Every tool ran with 4 threads. For its first half hour the own checks of
the working build and a few short bench builds shared the 15 cores. It
took 5,868 s (98 minutes), from 23:29 to 01:06.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - partition, RTL to GDS and views
     - 2 min
     - final DEF identical to the working build's (``24dfab8b6469``)
   * - partition whole sign-off
     - 23 min
     - SIGNOFF PASS, 28 checks, record within 2%
   * - top, netlist to GDS
     - 3 min
     - final DEF identical to layout F (``4a31fec17ed3``)
   * - top whole sign-off
     - 65 min
     - SIGNOFF PASS, 30 checks, record within 2%
   * - own checks
     - 4 min
     - every check passes but ``check-targets`` (partition utilization)

The verdict lines::

    SIGNOFF PASS rob_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals
    SIGNOFF PASS moorea_rob: 30 passed; not applicable: lock, frozen, antenna, rebuilt
    scan shift rob_bank: 8 passed, 0 failed (build 46 s, 340 cycles at 100 MHz in 0 s)
    scan shift moorea_rob: 8 passed, 0 failed (build 150 s, 1353 cycles at 100 MHz in 0 s)
    XCHECK PASS: 74 control outputs known in each of 64 cycles after reset
    FLAT func PASS
    FLAT shift PASS
    FLAT capture PASS
    FLAT mbist PASS
    FAIL utilization/partition: 59.6% of the 44.39 x 88.83 um core, cells and SRAMs (target 52% within 3 points)
    PASS floorplan check: 0 failed
    make signoff: failed: check-targets

The clone lies outside the project's shared folder, so the ``lock`` check
had nothing to compare and reads N/A in both runs. It passes in the working
copy (top run on layout F). The target runs every step and fails at the
end because ``check-targets`` failed, which is the open utilization item.

The figures equal those of the working build: partition setup +42.0 ps at
SS and hold +12.6 ps at FF, top setup +42.8 ps and hold +11.1 ps, IR 0.41%
and 1.66%, mutants 26 of 30 and 18 of 20 in the partition and 27 of 30 and
16 of 20 at the top, coverage 100% and 100% in the partition and 99.1% and
98.6% at the top.
