Negative path delays at FF
==========================

The timed runs read SDF that the router's timer writes at SS and FF from the
kit's RVT, LVT and SLVT Liberty of each corner. In the clean run of release
1.2 at 1,066.7 MHz, the simulator clamped 3 negative path delays to 0 in the
partition's FF run and 12 in each of the top's FF runs. The partition's FF
file holds 6 negative entries on two cells, and the top's holds them once
for each of its four partitions (24). None comes from the top's own cells,
and no SS file and no file of the 937.5 MHz grade has one there. The closest
at 937.5 MHz is 0.506 ps on the same arc.

.. list-table::
   :header-rows: 1

   * - instance
     - cell
     - arc
     - entries below 0
     - worst (ps)
   * - ``_09784_``
     - ``AOI322xp5_ASAP7_75t_L``
     - ``C1`` to ``Y``, falling output
     - 5 (the plain one and 4 under ``COND``)
     - -0.678
   * - ``_16072_``
     - ``OAI322xp33_ASAP7_75t_R``
     - ``C1`` to ``Y``, rising output
     - 1 (under ``COND``)
     - -0.063

Each clamped delay makes an early path at FF up to 0.68 ps slower in the
simulation than in the SDF, which is on the optimistic side for hold.

The kit's tables
----------------

``scripts/negative_delay_cells.py`` reads the Liberty files that the runs
use (``SS_LIBS``, ``FF_LIBS`` and the TT files that ``corner_libs`` gives)
and lists every ``cell_rise`` and ``cell_fall`` entry below 0, by cell, arc
and corner, with its worst value, the slews and loads of its negative
entries, and the lowest input slew at which the table, read between its
rows, goes below 0. ``make negative-delays`` runs it (the full list goes to
``build/checks/negative_delays/report.txt``). 146 cells have such entries,
100 of them SLVT:

.. list-table::
   :header-rows: 1

   * - corner
     - SLVT cells
     - LVT cells
     - RVT cells
     - entries below 0
     - lowest input slew of a negative value
   * - FF
     - 100
     - 45
     - 1 (``OAI31xp67``)
     - 2,935
     - 42 ps (``OAI31xp67_ASAP7_75t_SL``, ``B`` to ``Y``)
   * - TT
     - 65
     - 7
     - 0
     - 998
     - 61 ps
   * - SS
     - 46
     - 3
     - 0
     - 350
     - 85 ps

Every negative entry lies at an input slew of 80, 160 or 320 ps, mostly at
the smallest loads of the table (0.36 to 1.44 fF). The worst is -32.99 ps
(``OAI31xp67_ASAP7_75t_SL``, ``B`` to ``Y`` falling, at FF).

Neither arc of the first table is among them. ``AOI322xp5_ASAP7_75t_L`` and
``OAI322xp33_ASAP7_75t_R`` have no negative entry on ``C1`` to ``Y`` at any
corner, and their FF tables hold 5.5 ps and more there. Their SLVT twins and
the LVT ``OAI322xp33`` go below 0, on ``C1`` to ``Y`` among other arcs, but
only from 110 ps of input slew.

Cause
-----

In both cells synthesis tied ``C1`` to another input of the gate (``A1`` of
the OAI322, ``B1`` of the AOI322), which is how it uses these cells for a
three-input function (190 of the 200 AOI322xp5 and 175 of the 200
OAI322xp33 of the partition's netlist at 1,066.7 MHz). The router's timer
takes two pins on one net as switching together and shortens the early
delay of their arcs. For ``_16072_`` ``C1`` falling, its delay report gives
17.98 ps from the table at 16.0 ps input slew and 0.85 fF, and takes 17.33 ps
off for ``A1`` switching with it, which leaves 0.64 ps for the plain entry;
under ``COND`` the same arithmetic goes to -0.063 ps. The input slews there
are 16 to 17 ps, far below any negative table entry. The excerpt is kept in
``tools/logs/negative_delay_dcalc.txt``.

The simulator
-------------

The simulator's options let negative timing check limits act, which the
runs already use. None applies a negative path delay as written, and its
option for named departures lists none and refused each name tried (the
tools' README, Files).
Its annotation summary counts the clamped delays, and it counted 3 of the 6
entries of the partition's FF file. A simulator mode is therefore not a fix.

Choice
------

Bounding the input slew would keep the tables' negative entries out of
reach, but not these delays, whose inputs switch in 17 ps. Keeping out the
two cells alone does not work either. Synthesis then ties the pins of
``OAI332xp33`` instead, and the placed partition at 1,066.7 MHz had 50
negative early delays on its ``C1`` to ``Y`` arc at FF (placement
parasitics). With ``AOI33xp33``, ``OAI33xp33`` and ``OAI321xp33`` kept out
as well it had 105.

The partition now keeps every thin AOI3 and OAI3 cell out, by
``AOI3*xp*_ASAP7*`` and ``OAI3*xp*_ASAP7*`` in ``BANK_DONT_USE``, which the
layout's list takes over. The top keeps every ``*xp*`` cell out of synthesis
already and has none of these cells. Keeping all thin cells out of the
partition again would cost 140 um2 of placed cell area at either grade
(54.0% placed against 50.5%), the 4 points that "Partition area at its
utilization target" gained with them.

The partition was rebuilt at both grades up to its final stage, and its SDF
was written at SS and FF as ``make sdf-write`` does. Neither file has a
negative path delay, and the shortest early path delay at FF is 2.7 ps
(an SLVT ``NAND2xp33`` and an SLVT ``INVx2``), against -0.678 ps before.

.. list-table:: ``rob_bank`` before and after (setup at SS, hold at FF, from the final reports)
   :header-rows: 1

   * - figure
     - 937.5 MHz before
     - 937.5 MHz after
     - 1,066.7 MHz before
     - 1,066.7 MHz after
   * - synthesis cells
     - 9,403
     - 9,955
     - 9,439
     - 10,020
   * - synthesis area with SRAMs (um2)
     - 1,732.2
     - 1,755.7
     - 1,734.8
     - 1,762.5
   * - placed setup, cell area (um2)
     - +11.1 ps, 1,428.1
     - +10.4 ps, 1,449.2
     - +10.6 ps, 1,429.2
     - +17.0 ps, 1,458.5
   * - routed setup, hold
     - +15.1, +10.5 ps
     - +25.5, +11.1 ps
     - +17.5, +10.0 ps
     - +24.2, +10.6 ps
   * - routed cell area (um2)
     - 1,540.3
     - 1,550.7
     - 1,523.0
     - 1,582.0
   * - routed utilization (floorplan check)
     - 53.3%
     - 53.6%
     - 52.9%
     - 54.4%
   * - negative path delays at FF (worst)
     - 0 (+0.506 ps)
     - 0 (+2.678 ps)
     - 6 (-0.678 ps)
     - 0 (+2.746 ps)

The cost is 0.7% of routed cell area at 937.5 MHz and 3.9% at 1,066.7 MHz,
where the clock tree and hold repair also came out larger (2,219 buffers
against 1,913), and setup improved at both grades. The "before" columns
were rebuilt from this branch with the old list and reproduce the release's
negative delays exactly.

Check
-----

``make negative-delays`` fails on any negative path delay in the eight SDF
files of the timed runs. On the release 1.2 files at 1,066.7 MHz it fails
on the four FF files (6 and 3 times 24 entries), and it passes on those of
937.5 MHz. It also lists, for the top, the partition and the partition's
layout, the cells of the tables' list that each may use, with the lowest
input slew at which each goes below 0. With ``NEGATIVE_DELAY_MAX_SLEW``
(such as ``FF=100``), a level fails when it may use a cell that goes below
0 within that slew. ``make negative-delays-selftest`` sees it fail on a
made-up cell with one negative entry (bound 130 ps; it passes at 120 ps),
on that file with a brace lost, on a missing file, and on three path
entries of ``_09784_``.

Not checked
-----------

* The partition of release 1.2 at 1,066.7 MHz reaches input slews of
  119 ps at FF and 213 ps at SS. Within those slews the tables of 17 cells
  that the partition may use go below 0, all SLVT (``NAND2``, ``NAND3``,
  ``AOI22``, ``OAI21`` and others), and 7 of them at the top (``make
  negative-delays NEGATIVE_DELAY_MAX_SLEW="FF=119 SS=213"``). No SDF so far
  has such a delay, and ``make negative-delays`` fails if one comes. No
  slew bound was tried, and the top's slews were not measured.
* The top was not rebuilt, and neither the timed runs nor sign-off were run
  on the new partition. Its placed setup figures vary by several ps from
  run to run.
* The top's placed and routed netlists hold thin ``INV``, ``NAND2`` and
  ``NOR2`` cells (454 after placement at 1,066.7 MHz), though its list keeps
  ``*xp*`` out. None is an AOI3 or OAI3 cell.
* ``check-selftest`` does not run ``negative-delays-selftest``, and no flow
  target runs ``negative-delays``.
