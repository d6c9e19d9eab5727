Negative-limit checks that the simulator calls infeasible
=========================================================

Nearly every scan flop of the final netlists carries in its SDF a pair of
checks on ``SE`` falling that no single delay of ``SE`` can meet. The
simulator counts them in the annotation summary of every run of ``make
sdf-sim`` and says no more about them: 9,974 in the top's capture run at SS
(its summary line is kept in ``tools/logs/negative_limit_probe.txt``).

The earlier records took every timing check of the files as applied. We
built a probe of three scan flops (``make sdf-probe``) to see what the
simulator does with such a pair, and counted the pairs in the eight SDF
files that the runs at ``0127a33`` read.

The pair
--------

To let negative limits act, the simulator delays a copy of each data pin,
one copy for all the checks of that pin and edge. For ``SE`` falling the hold
under ``adacond2`` (``D`` high, ``SI`` low) is negative, so the copy must lag
``SE`` by at least 38 ps at SS, while the setup under ``adacond3`` (``D`` low,
``SI`` high) lets it lag by 11 ps at most. These are the figures of the
partition's flop ``flush_active_registered$_SDFF_PP0_`` (``SDFHx1_ASAP7_75t_R``),
which the probe copies:

.. list-table::
   :header-rows: 1

   * - entry on ``SE`` falling
     - SS (ps)
     - FF (ps)
   * - ``SETUP``, ``HOLD`` under ``adacond2``
     - 53.852, -38.186
     - 27.533, -18.909
   * - ``SETUP``, ``HOLD`` under ``adacond3``
     - 10.987, 13.068
     - 6.664, 6.922
   * - ``SETUP``, ``HOLD`` without ``COND``
     - 53.852, 13.068
     - 27.533, 6.922

A count over the SDF files gives the simulator's figure exactly in each of
the eight runs when a flop's ``SETUP`` and ``HOLD`` entries of one pin and
edge form one set, each limit is rounded to 1 ps, and a set is infeasible
when its largest negated hold exceeds its smallest setup. Every infeasible
set is this pair, and the ``adacond2`` hold is its only negative limit.
``scripts/negative_limit_pairs.py`` makes this count. Given each SDF file
with the log of the run on it, it also reads the simulator's figure from
the annotation summary and fails where the two differ::

    python3 scripts/negative_limit_pairs.py \
      build/checks/sdf/rob_bank_shift_ss.sdf=build/checks/sdf_sim/shift-rob_bank-ss/shift.log ...

    rob_bank_shift_ss.sdf: 1935 infeasible of 12048 sets
      by cell: 1755 SDFHx1_R, 145 SDFHx2_R, 24 SDFHx4_SL, 7 SDFHx1_L, 2 SDFHx2_L, 1 SDFHx2_SL, 1 SDFHx3_R (of 1950 scan flops)
      1935 sets on SE negedge against CLK posedge, negative holds under adacond2
      negative holds of these sets from -46 to -14 ps
      sets whose window, widened to the edge, the unconditional check does not cover: 0
      the simulator's figure: 1935, the same

.. list-table::
   :header-rows: 1

   * - runs
     - infeasible, simulator and count
     - scan flops
   * - ``rob_bank`` shift, SS
     - 1,935
     - 1,755 ``SDFHx1_R``, 145 ``SDFHx2_R``, 24 ``SDFHx4_SL``, 7 ``SDFHx1_L``,
       2 ``SDFHx2_L``, 1 ``SDFHx2_SL``, 1 ``SDFHx3_R`` (of 1,950)
   * - ``rob_bank`` shift, FF
     - 1,911
     - the same without the ``SDFHx4_SL``
   * - ``moorea_rob`` shift, capture and mbist, SS
     - 9,974 each
     - 9,235 ``SDFHx1_R``, 580 ``SDFHx2_R``, 96 ``SDFHx4_SL``, 42 ``SDFHx1_L``,
       8 ``SDFHx2_L``, 5 ``SDFHx1_SL``, 4 ``SDFHx2_SL``, 4 ``SDFHx3_R`` (of 10,034)
   * - ``moorea_rob`` shift, capture and mbist, FF
     - 9,878 each
     - the same without the ``SDFHx4_SL``

The table is the script's output over the eight files of the runs at
``0127a33``. The 1,066.7 MHz grade's files (shift and mbist, layout G at
``963ac83``) count the same way, with the same pair in every case: 1,919
and 1,911 in the partition's at SS and FF, 9,910 and 9,878 in the top's.

Probe
-----

``tests/cases/negative_limit_probe.v`` holds three ``SDFHx1_ASAP7_75t_R`` on
the same pins, and its SDF gives each triple the flop's FF value first and
its SS value last. ``flop_pair`` has the four entries of the pair,
``flop_alone`` the ``adacond2`` entries only, which the simulator does not
call infeasible, and ``flop_full`` the routed flop's 42 entries. The rule
builds the cell models with ``scripts/sdf_sim.py`` and runs ``timed_sim``
from ``tools/sim.mk``, as the scan runs do (1 ns/1 ps, slow values at SS and
fast ones at FF, checks make the flop unknown). The bench loads ``SI`` with
``SE`` high, then drops ``SE`` a set time before the capture edge. The lines
must match ``tests/cases/negative_limit_probe.expect``, and the target passed
in 0.6 s::

    late-ss (D 1 and SE falling 30 ps before CLK): TIMINGCHECK 48 (48 applied), 2 infeasible
    late-ss (D 1 and SE falling 30 ps before CLK) flop_pair: 1 violation reported ($setup 54 ps), QN unknown
    late-ss (D 1 and SE falling 30 ps before CLK) flop_alone: no violation reported, QN 1, SI kept
    late-ss (D 1 and SE falling 30 ps before CLK) flop_full: 2 violations reported ($setup 54 ps), QN unknown
    SDF probe: PASS (every line as in negative_limit_probe.expect)

.. list-table::
   :header-rows: 1

   * - case, ``SE`` falls before the edge (SS, FF)
     - the pair as the SDF gives it
     - ``flop_pair``
     - ``flop_alone``
     - ``flop_full``
   * - ``D`` high, 70 and 40 ps
     - no violation, ``D`` taken
     - no violation, ``D`` taken
     - no violation, ``D`` taken
     - no violation, ``D`` taken
   * - ``D`` high, 45 and 25 ps
     - violation
     - violation, unknown
     - violation, unknown
     - 2 violations, unknown
   * - ``D`` high, 39 and 20 ps (just inside the end that the hold sets)
     - violation
     - violation, unknown
     - violation, unknown
     - 2 violations, unknown
   * - ``D`` high, 30 and 12 ps
     - no violation, ``SI`` kept
     - **violation, unknown**
     - no violation, ``SI`` kept
     - 2 violations, unknown
   * - ``D`` low, 8 and 5 ps
     - violation
     - violation (11 and 7 ps), unknown
     - no violation, ``SI`` kept
     - 2 violations, unknown
   * - ``D`` low, 20 and 12 ps
     - no violation, ``D`` taken
     - no violation, ``D`` taken
     - no violation, ``SI`` kept
     - 1 violation, unknown

The simulator therefore keeps every check of the pair and applies both
setups as written, but acts as if the negative hold were 0. Sweeping the
fall of ``SE`` on ``flop_pair`` in 1 ps steps by hand gave these windows at
both corners:

.. list-table::
   :header-rows: 1

   * - window of the ``adacond2`` check on ``SE`` falling
     - SS
     - FF
   * - as the SDF gives it
     - 53.9 to 38.2 ps before the edge
     - 27.5 to 18.9 ps before the edge
   * - as the simulator applies it
     - 54 ps before the edge to the edge
     - 28 ps before the edge to the edge

This errs on the safe side. A change that the SDF allows is flagged and
makes the flop unknown, and no change that the SDF flags is passed. Every
violation inside the window is reported as ``$setup`` with the setup limit,
also near its end. With the ``adacond3`` setup raised to 60 ps
(``negative_limit_probe_feasible.sed``, run by hand) the pair is no longer
infeasible, ``flop_pair`` keeps ``SI`` at 30 ps like ``flop_alone``, and the
target fails on the differing lines::

    > late-ss (D 1 and SE falling 30 ps before CLK) flop_pair: no violation reported, QN 1, SI kept
    SDF probe: FAIL (lines differ from negative_limit_probe.expect)

Without the simulator the first case fails with ``FAIL (exit 127, ...)``.
With ``D`` low, ``flop_alone`` keeps ``SI`` although it has no check there,
since its delayed ``SE`` lags by 39 ps at SS to serve the negative hold.
The routed flop's full set keeps that lag within its own windows: a 1 ps
sweep of every pin, edge and state of ``flop_full`` gave an unknown output
exactly inside the union of its windows, and the old or new value as due
outside, at both corners.

The SDF runs
------------

The checks not applied as written are the ``HOLD (COND adacond2 (negedge
SE))`` entries, one on every scan flop named above: 9,974 in each of the
top's SS files, 9,878 in each of its FF files, and 1,935 and 1,911 in the
partition's (9,910, 9,878, 1,919 and 1,911 at 1,066.7 MHz). Each is applied
with its hold at 0 instead of its own limit, which lies between -46 and
-14 ps at SS and between -25 and -10 ps at FF at 937.5 MHz (rounded to 1 ps).

This changes no result of the runs. Each of those flops also has the
unconditional check on ``SE`` falling, which is applied as written and whose
window (54 ps before the edge to 13 ps after it for the flop above) holds
the part that the widening adds. The count confirmed this for every flop in
all eight files and in the other grade's (the script's line on sets that the
unconditional check does not cover reads 0 for each), and ``flop_full``
shows it. Besides, no bench moves ``SE``
near a clock edge. The shift runs hold ``scan_en`` at 1 and the TAP bench at
0 from their start, and the capture bench drops it 10 ns after the last load
edge and 10 ns before the launch edge, so no check on ``SE`` falling could
fire, as written or widened.

Static timing covers these pins only in layout. Every sign-off mode holds
``scan_en`` by case analysis (1 in shift, 0 in func, capture and mbist), so
neither sign-off's static timing nor the flat timing, which reads the same
modes, times the ``SE`` pins. They are timed by the layout's own timing, in
the mode where ``scan_en`` is free with 0 to 300 ps outside on ``clk`` (setup
over nine core cycles at the top). The final reports of both
levels show no violation at either corner:

.. list-table::
   :header-rows: 1

   * - level
     - setup at SS
     - hold at SS
     - hold at FF
   * - ``moorea_rob``
     - 101.3 ps
     - 81.0 ps
     - 30.5 ps
   * - ``rob_bank``
     - 20.0 ps
     - 29.4 ps
     - 10.1 ps

Not checked
-----------

* The 56,179 check offsets at SS (34,372 at FF, top) that the simulator
  reports as looser than their own limit, beyond the one routed flop that
  the sweep covered.
* ``SE`` falling at speed, close to a clock edge, in any timed run, and the
  ``SE`` pins in any sign-off mode, where case analysis holds them.
* The rule is not the simulator's own in every case. On the release 1.2
  layouts at 1,066.7 MHz (the clean run's FF files) it counts 2 sets more
  than the simulator in the partition's file (1,913 against 1,911) and 8
  more in the top's (9,886 against 9,878), all on ``SE`` rising, where the
  ``adacond2`` hold and the ``adacond3`` setup lie within 0.4 ps of each
  other before rounding (-14.855 and 14.464 ps). The script fails on those
  files, and these sets were not probed.
* ``check-selftest`` does not yet run the probe's bad input.
