Partition utilization
=====================

The partition is floorplanned at 52.1% of its core (cells at their scan
twin's size and the two SRAMs), and the routed partition holds 60.3% by the
flow's final report (59.6% in the own check, which counts only the rows'
extent). The target is 52% within 3 points, so the routed figure misses it.
The record of the partition's routing put the growth down to hold buffers
on the scan hops. The runs below show that this was wrong.

All three attempts started from the partition of commit ``1484f60`` in
builds of their own, with 4 threads, and ran to the final report and the
views. None of them is in the repository.

.. list-table::
   :header-rows: 1

   * - run
     - floorplan
     - routed
     - hold buffers (tree, then global route)
     - setup SS (flow)
     - hold FF (flow)
   * - as built (``8ff93e5``)
     - 52.1%
     - 60.3%
     - 1,781, then 328
     - +11.7 ps
     - +12.5 ps
   * - A: scan inputs repaired apart, 8 ps, delay cells allowed
     - 52.1%
     - 59.7%
     - 1,466 and 113, then 271
     - +12.4 ps
     - +1.2 ps
   * - B: core sized for 50%
     - 50.0%
     - 57.8%
     - 1,655, then 250
     - +22.9 ps
     - +5.1 ps
   * - C: A and B together
     - 50.0%
     - 57.5%
     - 1,359 and 171, then 218
     - +20.7 ps
     - -1.4 ps

Attempt A left the scan inputs out of the first hold repair behind the
tree (``set_false_path -hold`` to every ``SI`` pin, taken back afterwards)
and then repaired them alone to 8 ps, with ``HB2xp67`` to ``HB4xp67``
allowed. The first repair still found 572 failing endpoints with a TNS of
-9.7 ns, led by registers behind input ports::

    [INFO RSZ-0046] Found 572 endpoints with hold violations.
            0 | ... | -32.824 | -9702.223 | reset$_DFF_P_/D
            9 | ... | -29.863 | -9663.162 | u_walk.step_member$_DFF_P_/D
           11 | ... |  14.666 |     0.000 | g_writeback\[3\].data\[34\]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 1466 hold buffers.

The scan inputs then took only 113. So the buffers go to the partition's
input ports. Their minimum input delay is 0 from the mean clock arrival,
and with the 10 ps hold uncertainty and the 15 ps margin almost every
registered input needs a buffer or two. Attempt B gave the same cells a
larger core, and C combined both.

The best figure is 57.5% routed (C), still 2.5 points outside the target,
and C also misses hold at FF in the flow. The limit is the hold repair at
the input ports. Its size follows from the port budgets, and the flat
timing of both levels (own checks) shows hold at FF only 3.4 ps positive
with these buffers in, so the real paths need them. The partition stays as
built, and the target stays open with its figure of 59.6%.
