Timing views of each corner
===========================

A timing view written with several corners loaded takes the slow corner's
clock-to-output at FF, so the level above times hold against arrivals that
come far later than they will. Each of our views is written in a session
of its own corner (the partition's abstract stage runs once for each of SS,
TT and FF with that corner's libraries alone, and the hand-off does the
same for the top). No check held the views to that, so the hand-off
read-back now compares every clock-to-output arc of each level across the
three corners: each must be faster at TT than at SS and faster at FF than
at TT.

The partition's view also gives the top its mean register clock arrival at
each corner, which is in the same order (FF 120.3 ps, TT 155.6 ps, SS
216.8 ps on layout F).

.. list-table::
   :header-rows: 1

   * - views (``make handoff-readback`` at ``d4e8292`` with the check)
     - arcs
     - FF against SS, median
     - result
   * - partition, layout F
     - 268
     - 0.54
     - pass
   * - top, layout F
     - 496
     - 0.54
     - pass
   * - partition, layout G
     - 268
     - 0.53
     - pass
   * - top, layout G
     - 496
     - 0.52
     - pass

The read-back now has 20 items at each grade, and all 20 pass. Its bad
input in ``check-selftest`` puts the partition's SS view in place of the FF
one, and every arc fails::

    readback lib corners/rob_bank: FAIL (268 of 268 arcs not faster at FF than at TT, such as dispatch_ready cell_fall 358.1 ps against 250.9 ps)

The check reads the smallest value of each table, so it holds the order of
the arcs, not their size.
