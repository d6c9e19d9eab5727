Partition hold budgets as a contract
====================================

The partition is signed off with minimum input delays per group of inputs
(its hold budgets), but on layout E the top delivered the acknowledge and
strobe groups earlier than that: flat timing at FF read 36.4 ps against
40 ps and 57.1 ps against 60 ps. Nothing at the top held its arrivals to
the budgets, and the top's placement moves them by up to 30 ps from one
layout to the next. Flat timing also counted the top's port budgets from a
different reference register than the top's own sign-off.

Changes
-------

- The partition SDC lists its budgets by group (``hold_budgets``: feed-through
  0, ``exception_ack`` 40, retire and walk fields 40, strobes 60,
  ``core_reset`` 120 and ``scan_in`` 300 ps). The values are those of layout E.
- The partition's timing-view session writes the mean clock arrival at its
  registers from its clock pin, at each corner and without a port driver
  (120.3 ps at FF for the 937.5 MHz partition; the stage report's 131.5 ps
  counts the port driver).
- The top's clock-tree stage (``flow/moorea_rob/partition_hold.tcl``) reads
  each partition pin's hold check at FF and gives the pin a minimum delay
  on top of it, so that the check asks for the budget after that mean
  clock. The top's repair then meets it with its 10 ps hold margin. Pins
  whose earliest path starts on the falling edge (the 32 ``scan_in`` pins,
  from lockup latches) are left out, since a minimum delay counts from the
  launching edge. On the top's final database of the first rebuilt layout,
  the check read the worst feed-through pin 1.8 ps below flat timing's
  figure (+7.3 against +9.0 ps), so it errs on the safe side.
- Flat timing prints each group's shortest arrival against its budget, and
  ``scripts/hold_contract.py`` fails the run where one lies below it in any
  mode, reporting slack under 5 ps too.
- Flat timing picks the reference register of the top's port budgets among
  the top's own registers, as the top's sign-off does, where it had taken
  the mean over both levels' registers.

The check was seen to fail on layout E: the layout was rebuilt from commit
``a009b2e`` (final DEFs with the recorded md5 ``2912e27a091f`` and
``b23b686ba776``), flat timing was run on it with the new script, and the
check failed on 3 of the 6 groups. Its func-mode figures, cut to the three
shortest pins of each group, are the check's bad input in
``check-selftest`` (``tests/cases/hold_budgets_layout_e_func_partition_inputs.rpt``).

Figures
-------

Flat timing at FF, shortest arrival of each group over the four partitions
and four modes, counted from the mean clock arrival at that partition's
registers, in ps. Layout E is the release 1.0 layout, read with the new
reference; layout F0 is the rebuild at ``039ac65`` without the top's
minimum delays; layout F is the same with them, the 937.5 MHz layout of
release 1.0.1.

.. list-table::
   :header-rows: 1

   * - group
     - budget
     - layout E
     - layout F0
     - layout F
   * - feed-through (dispatch, writeback)
     - 0
     - -4.6 (fail)
     - 9.0
     - 11.9
   * - ``exception_ack_*``
     - 40
     - 36.4 (fail)
     - 51.1
     - 55.2
   * - ``retire_group``, ``walk_group``, ``walk_member``
     - 40
     - 48.5
     - 61.7
     - 65.5
   * - ``retire_valid``, ``walk_valid``, ``flush_active``, ``mbist_start``
     - 60
     - 57.1 (fail)
     - 92.2
     - 100.8
   * - ``core_reset``
     - 120
     - 132.7
     - 167.3
     - 166.5
   * - ``scan_in``
     - 300
     - 542.7
     - 561.3
     - 560.3

On layout F the minimum delays went on 1,696 of the 1,732 partition pins
of the groups (at most 107.7 ps), 32 were left out as launched on the
falling edge, and ``test_mode``, which no path reaches, has no check. The
global-route repair then found 605 endpoints under the margin and added
802 hold buffers. The top ends at 17,063 cells (8,099 buffers) against
17,101 (7,968) on layout E, and the top's flow report gives setup +101.3
ps at SS and hold +30.5 ps at FF. Flat timing passes in every mode: setup
+36.4 ps at SS and hold +11.1 ps at FF.

The budgets were not changed, so the partition's own repair is the same:
1,477 hold buffers and 58.3% utilization were recorded on layout E, and the
rebuilt partition reads 58.4% (own check on layout F; 59.0% against 58.9%
in the flow's report), the difference coming from the scan output's
at-speed budget, now a formula of the period (201 ps where 200 ps was
written).

The old reference read layout E's feed-through inputs 5.3 ps later (0.7
against -4.6 ps at ``u_bank1``) and the flush and free-list outputs 17.1 ps
better (145.3 against 128.2 ps) than the top's own sign-off counts them.
