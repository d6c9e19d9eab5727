Moorea-ROB release notes
========================

Release 1.0
-----------

Release 1.0 is the distributed reorder buffer of the four-cluster core,
signed off at both levels on ASAP7 at 937.5 MHz: the partition
``rob_bank``, hardened once and placed four times, and the top
``moorea_rob`` in the shape of an L around the rename block, with its ten
128x64 register-file SRAMs, full scan in eight chains, MBIST started from
the TAP or over AHB, a 1149.1 TAP and an AHB-Lite slave. Its commit is
named in the README.

What it contains
~~~~~~~~~~~~~~~~

* The RTL of both levels, frozen at ``c358d98`` and changed once after the
  freeze, to put the TAP start request's reset synchronizer behind its own
  wrapper (design review case F).
* The constraints of both levels in four modes (``func``, ``shift``,
  ``capture``, ``mbist``), with the partition's port budgets, now with
  minimum input delays per input group.
* The layout flow of both levels, from RTL to the merged GDS, and
  ``make signoff``, which rebuilds both levels and signs them off from a
  clean checkout.
* The hand-off views, built by ``make handoff`` and listed in the
  integration notes: GDS of both levels, the top's LEF cut to the L, Liberty
  of both levels at SS, TT and FF, netlists, SPEF, SDC per level and mode,
  and the scan, TAP and MBIST description.
* The testbench, with the MBIST fault runs that fail each SRAM in turn, the
  reference model, and the project's own checks with their bad inputs.
* The specification, the interface page, the design review, the
  integration notes and the test-engineering page.

Figures
~~~~~~~

All figures come from ``make signoff`` on the final layouts (layout E),
recorded in ``runs/2026-12-21_make_signoff.rst``.

.. list-table::
   :header-rows: 1

   * - figure
     - ``rob_bank``
     - ``moorea_rob``
   * - sign-off
     - SIGNOFF PASS, release bars too
     - SIGNOFF PASS, release bars too
   * - setup at SS, 1.0667 ns
     - +42.1 ps
     - +105.1 ps
   * - hold at FF
     - +9.5 ps
     - +14.3 ps; flat +11.4 ps
   * - static IR drop
     - 0.41%
     - 1.65%; 2.06% together
   * - power at the workload, TT
     - 13.6 mW
     - 68.2 mW with the partitions
   * - die
     - 46.55 x 90.99 um
     - 224.15 x 219.78 um box, notch 25%
   * - cells, synthesized and placed
     - 9,854 and 12,605
     - 8,739 and 17,101
   * - coverage, lines and branches
     - 100% and 100%
     - 99.1% and 98.6%
   * - mutants caught
     - 26 of 30, 18 of 20
     - 27 of 30, 18 of 20

Known limits and open items
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The routed partition holds 58.3% of its core against the 52% target
  (within 3 points). About 900 hold buffers sit behind the feed-through
  inputs, whose minimum input delay of 0 is the top's own budget, and the
  port buffers and the clock tree add another 1.8 points.
* Sign-off's DRC reads a draw of windows of each die. Three draws read 42
  of the partition's 50 windows; nine draws read 248 of the top's
  506, because each draw repeats most of the windows read before. The
  rest of the top is checked by the router's own rule check and sign-off's
  routing check, which cover the whole die and report no violation.
* The SRAM macro has only a typical timing view and no layout, so the
  figures that rest on it are estimates, and DRC and LVS take it as its
  LEF pins.
* Five mutants survive the top's draw, one that needs a million flushes
  and four that no input sequence can show (README, Known limits).
* The top's Liberty view leaves out exceptions given with ``-to`` or
  ``-through`` (the crossing bounds), so it may be tight for paths through
  a crossing.
* No simulation with unit delays or SDF was run on the final netlists;
  timing rests on sign-off and flat timing.
