DRC windows over several draws
==============================

Sign-off runs the flow's KLayout deck on a draw of 10 um windows of each
die: 36 of the partition's 50 and 102 of the top's 506 (a fifth). The drc
check was run again on the final layouts (layout E, commit ``cb37d21``)
with other seeds, each with its own ``--out`` and 2 threads
(``signoff run signoff/NAME.toml --only drc --seed N``), and
``scripts/drc_windows.py`` (``make drc-windows``) counted the windows that
the runs read together. A window is known by the extent of its clipped
shapes on each layer, which is the same in every run that reads it. A few
windows over the notch clip to the same sliver of the cell row at its
edge, so the count is a lower bound.

Every run passed with 0 markers outside the rules that stock blocks break
too.

Partition
---------

.. list-table::
   :header-rows: 1

   * - run
     - windows
     - new
     - read so far
   * - default seed (whole sign-off)
     - 36
     - 36
     - 36 of 50
   * - seed 2
     - 36
     - 3
     - 39 of 50
   * - seed 3
     - 36
     - 3
     - 42 of 50 (84%)

Top
---

.. list-table::
   :header-rows: 1

   * - run
     - windows
     - new
     - read so far
   * - default seed (whole sign-off, and the release run, which drew the
       same windows)
     - 102
     - 102
     - 102 of 506
   * - seed 2
     - 102
     - 33
     - 135
   * - seed 3
     - 102
     - 23
     - 158
   * - seed 4
     - 102
     - 22
     - 180
   * - seed 5
     - 102
     - 18
     - 198
   * - seed 6
     - 102
     - 15
     - 213
   * - seed 7
     - 102
     - 14
     - 227
   * - seed 8
     - 102
     - 12
     - 239
   * - seed 9
     - 102
     - 9
     - 248 (49.0%)

Each draw repeats most of the windows read before, and the number of new
windows falls with every draw (33, 23 and 22 for the first three seeds, 9
for the eighth), so nine draws read 248 of the top's 506 windows, and more
draws would add fewer than 10 windows each. Each top draw takes 30 to 60
minutes of DRC on 2 threads. The target of three quarters stays open for the top
in ``signoff/pending``, with a ``tool:`` reason, since the draw is
sign-off's. The windows that no draw read are checked only by the router's
own rule check after detailed routing (``Number of violations = 0`` over
the whole die at both levels) and by sign-off's routing check, which holds
the technology LEF's rules on every net of the whole die (6 of 6 items).
Neither runs the KLayout deck. A full-die run of the flow's deck outside
sign-off had not finished the partition after 30 minutes with 8 threads
and was stopped, so it was not tried on the top.

Tried again with sign-off 1.6d
------------------------------

The draws were repeated with sign-off 1.6d on the 937.5 MHz top's layout F
(commit ``963ac83``): the default draw of its whole sign-off, then seeds 10
and 11 (``--only drc --seed N``, 2 threads, 27 and 29 minutes). Each draw
again read 102 windows, with no marker outside the stock rules, and again
repeated most of those read before:

.. list-table::
   :header-rows: 1

   * - run
     - windows
     - new
     - read so far
   * - default seed (whole sign-off)
     - 102
     - 102
     - 102 of 506
   * - seed 10
     - 102
     - 37
     - 139
   * - seed 11
     - 102
     - 26
     - 165 (32.6%)

The increments fall as they did on layout E (33, 23 for seeds 2 and 3), so
the draw still favours the same windows, and the ``tool:`` row stays, with
the router's rule check and sign-off's routing check over the whole die as
stand-ins. The 1,066.7 MHz top (layout G) was read on its default draw
only.

Tried once more on layouts F and G
----------------------------------

The ``tool:`` row was tried again with sign-off 1.6d at ``d4e8292``, on the
same layouts: four more seeds on the 937.5 MHz top (layout F) and the first
two on the 1,066.7 MHz top (layout G), six draws side by side with 2
threads each (42 to 50 minutes a draw). Every draw passed with no marker
outside the stock rules.

.. list-table::
   :header-rows: 1

   * - run
     - windows
     - new
     - read so far
   * - layout F, default seed and seeds 10 and 11 (above)
     - 306
     - 165
     - 165 of 506
   * - layout F, seed 12
     - 102
     - 13
     - 178
   * - layout F, seed 13
     - 102
     - 13
     - 191
   * - layout F, seed 14
     - 102
     - 13
     - 204
   * - layout F, seed 15
     - 102
     - 12
     - 216 (42.7%)
   * - layout G, default seed (whole sign-off)
     - 102
     - 102
     - 102 of 506
   * - layout G, seed 2
     - 102
     - 34
     - 136
   * - layout G, seed 3
     - 102
     - 21
     - 157 (31.0%)

The 1,066.7 MHz partition (layout G), read on its default draw only until
then, reached the three quarters with seeds 2 and 3 (2 threads, about 14
minutes a draw), with no marker:

.. list-table::
   :header-rows: 1

   * - run
     - windows
     - new
     - read so far
   * - default seed (whole sign-off)
     - 36
     - 36
     - 36 of 50
   * - seed 2
     - 36
     - 4
     - 40 of 50
   * - seed 3
     - 36
     - 2
     - 42 of 50 (84%)

Seven draws of layout F read 216 windows, and each of the last four added
only 12 or 13. At that rate the three quarters (380 windows) would take
more than a dozen further draws, or about ten hours of DRC on this machine,
and the increments were still falling. Layout G's draws repeat in the
same way. The row stays in ``signoff/pending`` with these figures.


Partitions of release 1.2
-------------------------

The partitions of release 1.2 (layouts H and I, with the thin cells) were
read again on their default draw in the recording sign-off runs and with
seeds 2 and 3 (2 threads each). Both reached 42 of 50 windows (84%): 36 in
the default draw, then 3 and 3 new ones. No draw found a marker beyond the
rule classes that stock blocks break too.
