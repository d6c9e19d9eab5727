Releases 1.0.1 and 1.1
======================

Both releases are built from commit ``d0326b2``: release 1.0.1 is its
937.5 MHz grade (layouts F), release 1.1 adds the 1,066.7 MHz grade
(layouts G). The commit holds every build input and the figures that
sign-off's record check compares with (``runs/signoff.csv``, recorded on
the same layouts in the working tree).

Clean runs
----------

Two clean checkouts of ``d0326b2`` ran side by side, each with an empty
HOME and 4 threads, on a machine that also ran the two partitions' release
runs and two DRC draws:

.. list-table::
   :header-rows: 1

   * - command
     - time
     - result
   * - ``make signoff``
     - 61 min 35 s
     - ``rob_bank`` and ``moorea_rob`` SIGNOFF PASS (29 and 30 checks, the
       record check within 2% of every recorded figure); every own check
       passes but ``check-targets`` on the partition utilization (58.4%),
       so the target fails at the end, as designed
   * - ``make signoff GRADE=1066``
     - 62 min 29 s
     - ``rob_bank_1066`` and ``moorea_rob_1066`` SIGNOFF PASS (29 and 30
       checks); every own check passes but ``check-targets`` on the
       partition utilization (58.4%)

Each clean build gave the same final DEFs as the working tree's runs that
recorded the figures (md5, first 12 digits): ``rob_bank.def``
``5b8de98017bb`` and ``6_final.def`` ``778d21726da5`` at 937.5 MHz,
``c7444179335b`` and ``6e6d88fcbd1a`` at 1,066.7 MHz. The verdict lines
and figures of the four whole sign-offs are in ``signoff_rob_bank.txt``,
``signoff_moorea_rob.txt``, ``signoff_rob_bank_1066.txt`` and
``signoff_moorea_rob_1066.txt``. In a clone outside the project's parent
folder sign-off reads no lock and prints the lock check as not applicable
(its line is left out of the excerpts); the working checkout runs it
(``signoff lock``: LOCK PASS).

Own checks of the clean runs:

.. list-table::
   :header-rows: 1

   * - check
     - 937.5 MHz
     - 1,066.7 MHz
   * - scan shift, zero-delay
     - 8 of 8 chains at each level
     - 8 of 8 chains at each level
   * - TAP on the final netlists
     - 35 of 35 checks
     - 35 of 35 checks at 0.9375 ns
   * - MBIST fault runs on the final netlists
     - PASS, every SRAM named by its fail bit
     - PASS
   * - timed runs on SDF
     - every chain of both levels at SS and FF; the TAP bench with MBIST
       at SS and FF
     - the same
   * - four-state reset
     - 74 control outputs known, RTL and netlists
     - the same
   * - flat timing, every mode
     - setup +36.4 ps at SS, hold +11.1 ps at FF; gather loop +152.2 and
       +277.3 ps; hold budgets met, the least by 11.9 ps
     - setup +23.4 ps, hold +10.1 ps; gather loop +85.3 and +84.5 ps;
       hold budgets met, the least by 13.3 ps
   * - targets
     - SLVT 1.5% and 4.7%; IR 0.41% and 1.66%, 2.06% together; SRAMs at
       4.96 and 3.13 mW at least; chains 243 to 244 and 1,256 to 1,257,
       hops 17.6 and 21.5 um; utilization 58.4% (**miss**)
     - SLVT 1.6% and 3.0%; IR 0.46% and 1.57%, 2.04% together; SRAMs at
       5.62 and 3.54 mW at least; chains as at 937.5 MHz, hops 15.4 and
       19.8 um; utilization 58.4% (**miss**)
   * - floorplan of the routed top
     - PASS
     - PASS

Clean runs again at ``19b582a``
-------------------------------

After the releases the project's own checks grew (at-speed capture on SDF
in ``make sdf-sim``, the corner order of the timing views in the hand-off
read-back, the grade's design descriptions generated and compared), with
no change to the RTL, constraints or layout scripts. Two clean checkouts of
``19b582a`` ran ``make signoff`` and ``make signoff GRADE=1066`` side by
side, each with an empty HOME and 4 threads, in a folder beside the
working checkout, so that sign-off's lock check ran in them too:

.. list-table::
   :header-rows: 1

   * - command
     - time
     - result
   * - ``make signoff``
     - 56 min 44 s
     - ``rob_bank`` and ``moorea_rob`` SIGNOFF PASS (30 and 31 checks, lock
       included); every own check passes but ``check-targets`` on the
       partition utilization (58.4%)
   * - ``make signoff GRADE=1066``
     - 58 min 19 s
     - ``rob_bank_1066`` and ``moorea_rob_1066`` SIGNOFF PASS (30 and 31
       checks); every own check passes but ``check-targets`` on the
       partition utilization (58.4%)

Both builds gave the release's final DEFs (``5b8de98017bb``,
``778d21726da5``, ``c7444179335b``, ``6e6d88fcbd1a``), and every sign-off
figure and every own-check figure in the table above came out the same.
The capture runs on SDF, new in this run, passed at SS and FF on both
grades (10,184 of 10,184 bits as zero-delay, no violation). The verdict
lines and figures of these four sign-offs replace the earlier excerpts in
``signoff_*.txt``.

Release bars
------------

``signoff run --release`` ran on all four levels in the working checkout at
``d0326b2`` on the same layouts, each in a build folder of its own with 2
threads:

.. list-table::
   :header-rows: 1

   * - level
     - verdict
   * - ``rob_bank``
     - SIGNOFF PASS, 30 checks
   * - ``moorea_rob``
     - SIGNOFF PASS, 31 checks; mutants 27 of 30 and 16 of 20, since the
       MBIST fault runs of the extra bench do not count at a release
   * - ``rob_bank_1066``
     - SIGNOFF PASS, 30 checks
   * - ``moorea_rob_1066``
     - SIGNOFF PASS, 31 checks; mutants 27 of 30 and 16 of 20, as above

The project's own open items, the partition utilization target and the
share of the top's DRC windows, are no sign-off checks, so the release bars
do not see them; they stay open in ``signoff/pending`` and the README.
