Release 2.2: interface page corrections and tests for surviving mutants
=======================================================================

Release 2.2 changes no RTL, constraint or layout script. It corrects two
sentences of the interface page, adds bench cases for the mutants that
release 2.1's benches left alive where a legal input can reach them, and
signs both grades off again from clean checkouts. The layouts are P and Q
of release 2.1, rebuilt from the same sources with the same figures. Every
run used 4 threads.

Interface page
--------------

The page said that every event from the first cycle out of core reset is
counted. The counters' enable crosses a two-stage synchronizer that the
core reset clears, so a stall in that cycle (``dispatch_valid`` high while
``dispatch_ready`` is still 0) leaves ``STALLS`` at 0. No other event can
occur in that cycle, so the page now names the second cycle. The rule for
two exception records of one slot, which the Writeback paragraph gave
twice, is stated once.

Mutant survivors
----------------

Release 2.1's draws left six survivors at each level. Each one was traced
to the input sequence that would show it, and a case was added wherever the
interface allows that sequence.

The partition bench gained a ``records`` run. It sends exception writebacks
of up to five groups in one or two cycles with the acknowledges held back,
then checks that the partition holds the oldest record. A last case replaces
the held record four times and acknowledges the first one late. The run
catches four survivors: the risk test stuck true, the standby's upper-half
test stuck true, the tie order of ports 1 and 3 inverted, and the
identifier's top bit stuck at 0. The specification had said that the risk
test stuck true changes no outcome. It does: port 1's record waits as the
standby, so port 3's record of the same slot is kept instead of the lower
port's, and ``race_one_slot_ports_1_3`` fails.

The cases for the top's two reachable survivors (cluster 1 faulting at
group 57, and the kept record's valid bit in the choice of the next record)
were first written into the top's bench. Clean runs of that commit,
which was not kept, then failed sign-off's lock check at both partitions,
the first levels that they signed off::

   FAIL  lock         2 of 3 items passed, 0 s
           fail files: 1 of 6 locked files are missing or changed: tb/moorea_rob_tb.sv

The top's bench and its SRAM fault hooks are held unchanged by that check,
so those runs were stopped, the edits were taken back and the cases went
into a bench of their own, ``moorea_rob_cases_tb``, run as an extra bench of
the top (``records`` and ``fault_sweep``, see the bench guide). Each new
check was seen to fail on a copy of the RTL with the mutant written in.

.. list-table::
   :header-rows: 1

   * - draw
     - release 2.1
     - release 2.2
   * - partition, all
     - 28 of 30
     - 29 of 30
   * - partition, control
     - 16 of 20
     - 19 of 20
   * - top, all
     - 28 of 30
     - 29 of 30
   * - top, control
     - 16 of 20
     - 17 of 20

The survivors left, and why no port shows them, are in the specification
(Known limits).

Release runs
------------

``signoff run --release`` was run for the first time: on both partitions of
the layouts rebuilt at ``bab3965``, whose own bench is the same top bench as
now, and on both tops rebuilt at ``7f805d6``. At a release only a design's
own bench counts. The partitions passed every check but one::

   FAIL  mutants      1 of 2 items passed, 711 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   SIGNOFF FAIL rob_bank (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels

The partition's own bench is the top's bench, which reads only the first
window positions and waits for all five MBIST engines, and which the lock
check holds unchanged. The partition bench, which catches the rest, is an
extra bench and does not count at a release.

Both tops passed at a release::

   PASS  mutants      3 of 3 items passed, 2014 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS moorea_rob: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS moorea_rob_1066: 31 passed; not applicable: frozen, antenna, rebuilt

The top's own bench catches 28 of 30 and 14 of 20 of its draw (93.3% and
70.0% against 85% and 70%). The levels check reads each partition's last
whole run, which passed, and not its release run. The rows of
``signoff/pending`` are the project's own targets, which sign-off does not
judge.

DRC windows
-----------

The ``tool:`` row for the top's DRC windows was tried again with sign-off
1.6d as installed on this machine. The default draws of the rebuilt top
read 102 of the 506 windows at both grades, as before, with no marker
outside the stock rules, so the row stays.

Result
------

``make signoff SIGNOFF_FLAGS=--record`` and the same with ``GRADE=1066``,
each in a clean checkout of ``a41cc65``, rebuilt both levels from the RTL
and exited 0 after 68 minutes side by side: SIGNOFF PASS at all four
levels and every own check passed. The record check left
``runs/signoff.csv`` unchanged, and every timing, area, power and drop
figure equals release 2.1's (setup +47.5 and +62.1 ps on P, +23.7 and
+33.3 ps on Q, hold +10.2 and +13.8 ps, +10.2 and +11.2 ps, flat timing
+48.3 and +34.0 ps at SS). The clean runs of ``bab3965`` and ``7f805d6``
gave the same figures.

.. list-table::
   :header-rows: 1

   * - check
     - P (937.5 MHz)
     - Q (1,066.7 MHz)
   * - mutants, partition (all; control), with the partition bench
     - 29 of 30; 19 of 20
     - 29 of 30; 19 of 20
   * - the same, the partition's own bench alone (release)
     - 25 of 30; 15 of 20
     - 25 of 30; 15 of 20
   * - mutants, top (all; control), with the extra benches
     - 29 of 30; 17 of 20
     - 29 of 30; 17 of 20
   * - the same, the top's own bench alone (release)
     - 28 of 30; 14 of 20
     - 28 of 30; 14 of 20
   * - coverage, partition; top (lines, branches)
     - 100%, 100%; 99.2%, 98.5%
     - 100%, 100%; 99.2%, 98.2%

Two later commits only share code within the new bench cases (``066eb4e``
and the one after it), with the same stimulus and checks. For them,
``signoff run --only bench,coverage,mutants`` passed at both levels of the
937.5 MHz grade with the same survivors, and the top's cases bench passed
by hand at both periods with the same cycle counts.

Not run: ``make schedule-shifts`` on P and Q. The extra benches are not
simulated on the gate netlists, since sign-off's gate-level check runs only
a design's own bench.
