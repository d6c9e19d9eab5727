Partition setup at 1,066.7 MHz, layouts I and K
===============================================

The partition's sign-off setup at 1,066.7 MHz fell from +48.0 ps on layout I
(release 1.2, ``5e3848c``) to +23.6 ps on layout K (release 1.3,
``14b5e14``), while the 937.5 MHz figure held (+41.0 on H, +39.8 on J). We
rebuilt I from ``5e3848c`` and K from ``ba08187`` with 4 threads, each from
synthesis, and both gave the recorded DEFs (``rob_bank.def`` ``b0217fe745a1``
and ``b5329e609c52``). ``signoff run signoff/rob_bank_1066.toml --only slack``
gave +48.0 and +23.6 ps again, both from the ``output_setup/func/SS`` item.

The worst paths
---------------

On both layouts the 20 worst setup paths at SS are the window outputs, each a
register, an inverter and the port buffer. They have 786 ps outside, counted
from the reference register at the mean clock arrival, which leaves 119.5 ps
for the clock-to-pin delay less the launching register's lead on the mean.
Register-to-register setup did not get worse (+51.3 ps on I, +61.0 on K).

.. list-table:: Worst path of each layout at SS, func mode (sign-off report)
   :header-rows: 1

   * - figure
     - I
     - K
   * - path
     - ``window_exception[3]``
     - ``window_base[0]``
   * - register, inverter, port buffer
     - ``SDFHx4``, ``INVx3``, ``BUFx3``
     - ``SDFHx1``, ``INVx1``, ``HB1xp67``
   * - delays of the three cells
     - 50.6, 5.1, 19.7 ps
     - 51.3, 9.0, 36.7 ps
   * - register clock against the mean arrival
     - 4.3 ps earlier (224.3 against 228.6)
     - 1.5 ps earlier (248.0 against 249.5)
   * - slack
     - +48.0 ps
     - +23.6 ps

Of the 24.4 ps lost, 21.6 ps are cell delay and 2.8 ps the launching clock.
Wire delay is below 0.5 ps on both. On K the five ``window_base[0]`` to
``[4]`` paths have the small cells (+23.6 to +25.3 ps) and
``window_complete`` follows from +31.4 ps with ``SDFHx1`` and ``INVx1``. On I
all 20 paths have ``SDFHx4`` registers and lie between +48.0 and +49.3 ps.
The sign-off report of K::

    0.0020    0.2480 ^ u_window.window_base[0]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_SL)
    0.0513    0.2993 v u_window.window_base[0]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_SL)
    0.0090    0.3083 ^ _10042_/Y (INVx1_ASAP7_75t_SL)
    0.0367    0.3450 ^ output648/Y (HB1xp67_ASAP7_75t_SL)
    0.0011    1.1870 ^ u_status.recorded[181]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
    0.0236   slack (MET)

Cause
-----

The path's cells were sized down by the repair after global routing. After
the clock tree ``window_base[1]`` to ``[4]`` had ``SDFHx4``, ``INVx2`` and
``BUFx3`` on K, and after global routing ``SDFHx1``, ``INVx1`` and
``HB1xp67``. That repair sizes every cell for slack and area, and it saw
these paths with room to spare because of the layout's port reference.

The clock-tree stage reads the constraints again once the tree is built, and
the port budgets take as reference the register nearest the mean arrival.
On K that register was ``u_window.window_base[0]`` itself (on I it was
``u_dispatch.write_uop1[3]``), and the route and final stages keep it. The
layout times with derates of 0.95 and 1.05, so against its own register the
window outputs got back the derates of the whole clock path. On the final
layout with the stage's constraints ``window_base[0]`` shows::

    209.5 1147.0   clock network delay (propagated)
     37.8 1152.8   clock reconvergence pessimism
           1152.8 ^ u_window.window_base[0]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_SL)
     21.3   slack (MET)

Sign-off picks its own reference on the final layout
(``u_status.recorded[181]``), and the paths are timed without that credit.

Neither candidate change is on or beside the path. The spare stage moved none
of the three cells, and the nearest spare cell (``spare_07_tielo``) lies
5.4 um away. Both changes moved the tree (17 spare flops are sinks of it),
and with it which register is nearest the mean. One change at a time, each
rebuilt from synthesis at ``ba08187`` with a local change that was not
committed:

.. list-table:: ``rob_bank`` at 1,066.7 MHz (sign-off slack; utilization as the floorplan check counts it)
   :header-rows: 1

   * - build
     - reference register after the tree
     - setup
     - worst path
     - hold
     - routed
   * - K (``ba08187``, DEF as recorded)
     - ``u_window.window_base[0]``
     - +23.6 ps
     - ``window_base[0]``
     - +9.0 ps
     - 54.7%
   * - K without the spare stage
     - ``u_exception.exception_address[42]``
     - +47.1 ps
     - ``window_complete[3]``
     - +8.9 ps
     - 54.4%
   * - K with the thin AOI3 and OAI3 cells allowed
     - ``u_dispatch.write_uop1[42]``
     - +38.8 ps
     - ``window_exception[7]``
     - +9.9 ps
     - 53.9%
   * - K with both undone (gives the DEF of I)
     - ``u_dispatch.write_uop1[3]``
     - +48.0 ps
     - ``window_exception[3]``
     - +9.8 ps
     - 52.9%
   * - K from the routing stage on, with sign-off's reference in the tree's constraints
     - ``u_status.recorded[181]``
     - +40.9 ps
     - ``window_exception[6]``
     - +8.6 ps
     - 54.8%

No other change between ``5e3848c`` and ``14b5e14`` reaches the partition's
layout, since undoing these two gives the DEF of I. Both must stay, for the
spare rule and the negative-delay rule, so we took the setup back in the
layout's view of the outputs.

Fix
---

After the tree the layout now counts the output budgets from the mean
arrival at SS as a number, early-derated as a capture clock, with the capture
clock ideal (``4bc7e65``). The inputs and the minimum output delays keep the
reference register, and so does sign-off, whose modes do not take this
branch. The window outputs then keep ``SDFHx4``, ``INVx3`` and ``BUFx6f``
at both grades.

.. list-table:: ``rob_bank`` before and after the fix (sign-off slack)
   :header-rows: 1

   * - figure
     - 1,066.7 MHz, K
     - 1,066.7 MHz, ``4bc7e65``
     - 937.5 MHz, J
     - 937.5 MHz, ``4bc7e65``
   * - ``rob_bank.def`` (md5, first 12 digits)
     - ``b5329e609c52``
     - ``f163965f6acf``
     - ``f7f0d16a79c8``
     - ``9a5e3b366596``
   * - setup at SS
     - +23.6 ps
     - +41.4 ps
     - +39.8 ps
     - +43.6 ps
   * - register-to-register setup at SS
     - +61.0 ps
     - +47.9 ps
     - +148.0 ps
     - +63.8 ps
   * - hold at FF
     - +9.0 ps
     - +8.6 ps
     - +10.3 ps
     - +9.1 ps
   * - routed (floorplan check)
     - 54.7%
     - 54.7%
     - 54.7%
     - 54.7%
   * - largest distance to a whole spare set
     - 13.37 um
     - 13.56 um
     - 13.45 um
     - 13.48 um
   * - negative path delays, SS and FF
     - 0
     - 0
     - not run
     - 0

The 6.6 ps still short of I's +48.0 ps are the clock. The worst path's
register is now clocked 4.3 ps after the mean arrival, where I's was clocked
4.3 ps before it.
Counting the budgets from the mean without the derate gave +41.8 and +43.5 ps
at 54.6% and 54.3%, and was not kept, because it would have loosened the
layout's view on a layout whose reference shares no buffer with the window
registers.

Checks run on the fixed partition at 1,066.7 MHz: sign-off's slack,
electrical, clocks, constrained and sdc groups pass, and the lock passes.
At both grades ``scripts/check_spares.py`` passes, and the negative path
delay check passes on the partition's SDF written as ``make sdf-write`` does
(shift mode). On I's DEF the same check fails with 6 negative delays at FF.

Not checked
-----------

* The tops were not rebuilt on the new partitions, and neither whole
  sign-off, the timed simulations nor flat timing of the partition-pin hold
  budgets was run. The partition's hold at FF is 0.4 and 1.2 ps lower (a
  writeback input at 1,066.7 MHz, a scan hop at 937.5 MHz). It lies between
  +8.6 and +10.3 ps over the builds in the tables.
* At FF the layout's output budgets count from the SS mean, which is about
  120 ps later than the FF mean, so the layout no longer repairs output setup
  at FF. Sign-off reads +72.3 and +69.6 ps there on the new partitions
  (+66.3 on K, +69.3 on J).
* Register-to-register setup at 937.5 MHz fell from +148.0 to +63.8 ps, as
  the repair sizes paths that meet for area. It still lies 20 ps above the
  outputs.
* Clocking the window registers earlier was not tried.

On the layouts of release 1.4
-----------------------------

The fix went into release 1.4 together with the clock schedule (clock
schedule record), and the setup of both levels was measured again on its
layouts, L (937.5 MHz) and M (1,066.7 MHz), at commit ``bdbf993``:

.. list-table::
   :header-rows: 1

   * - figure (sign-off or flat timing at SS)
     - I
     - K
     - M
   * - partition sign-off setup
     - +48.0 ps
     - +23.6 ps
     - +53.8 ps
   * - top sign-off setup
     - +46.5 ps
     - +37.0 ps
     - +33.8 ps
   * - gather loop from ``u_bank1``, ``u_bank2`` (flat timing)
     - +139.3, +147.5 ps
     - +85.6, +78.7 ps
     - +123.9, +166.9 ps

The partition is recovered, and more. The schedule puts its window
registers 20 ps ahead of the top's retire registers, and the gather loop
gains from it, but the loop from ``u_bank1`` stays 15 ps under I's. Its
worst path on M runs from ``window_base[0]`` through 20 gates of the top's
window select and mask logic, LVT and RVT, with no spare cell and no hold
buffer on it, so neither candidate of the review lies on it; we did not take
it apart further. The top's worst setup on M is no longer at the boundary
but in its own 32-bit event counters (``u_flush.walk_valid`` into
``u_counters.walked_count[31]``, +33.8 ps), a path that none of the
changes of releases 1.3 and 1.4 touches. The writeback inputs into
``u_bank2``, K's worst, are not among the worst paths of M's sign-off
report. Both figures keep the 15 ps floor.
