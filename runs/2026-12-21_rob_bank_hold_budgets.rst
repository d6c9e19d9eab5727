Partition hold budgets at their cause
=====================================

The routed partition held 59.6% of its core against the 52% target, and
the earlier record put the growth down to hold repair at the input ports.
This attempt went to the cause: every partition input had a minimum input
delay of 0 from the partition's mean clock arrival, and the partition
repaired hold to 15 ps above the 10 ps uncertainty.

Flat timing of both levels (layout F) now prints, for every partition
input, its shortest arrival at FF with the early derate, counted from the
mean clock arrival at that partition's registers (``FLAT func inputs``).
The inputs that top registers launch arrive 48 ps or more after the
partition's clock, and ``scan_in`` over 560 ps after it, but the
feed-through inputs arrive at 0 to 3 ps::

    FLAT func inputs dispatch 2.8 ps at u_bank1/dispatch_uop0[43]
    FLAT func inputs writeback 0.1 ps at u_bank2/writeback_p3[27]
    FLAT func inputs exception_ack 48.2 ps at u_bank2/exception_ack_valid
    FLAT func inputs retire_walk_fields 69.6 ps at u_bank3/walk_group[3]
    FLAT func inputs strobes 82.8 ps at u_bank2/mbist_start
    FLAT func inputs core_reset 138.9 ps at u_bank3/core_reset
    FLAT func inputs scan_in 561.7 ps at u_bank0/scan_in[1]

Counting the hold buffers behind each input of layout F's partition (a
buffer chain traced from the port) shows where the repair went. Of 2,109
hold buffers, 1,215 sit behind input ports, and 1,094 of those behind the
feed-through groups, whose budget is the top's own minimum of 0 and stays
so. The groups that top registers and lockup latches launch held 120.

.. list-table::
   :header-rows: 1

   * - hold buffers behind
     - layout F
     - final (D)
   * - dispatch (138 ports)
     - 435
     - 393
   * - writeback (256 ports)
     - 659
     - 507
   * - acknowledge, retire, walk, flush, MBIST start, core reset (29 ports)
     - 84
     - 16
   * - ``scan_in``, ``scan_en``, ``test_mode``
     - 37
     - 0
   * - inside the partition (scan hops, SRAM pins, register paths)
     - 894
     - 595
   * - total
     - 2,109
     - 1,511

Each group's minimum input delay is now its shortest arrival over three
layouts less at least 10 ps (the derivation is in the specification,
Partition port budgets). The repair margin came down from 15 to 10 ps:
routing took 2.5 ps of hold from the global route's estimate with 15 ps and
0.8 ps with 10 ps, and flat timing read the worst hold path inside each
partition 1.2 ps better than the partition alone. Run B tried 5 ps.

All runs started from the RTL of commit ``c358d98`` with 4 threads, each
in a build of its own. Partition figures are the flow's final report (SS
setup, FF hold), utilization the own check, and top figures the top's
final stage report.

.. list-table::
   :header-rows: 1

   * - run
     - budgets (ack, fields, strobes, reset, scan_in) and margin
     - hold buffers, tree then global route
     - partition cells, utilization
     - partition setup, hold
     - top cells, setup, hold
     - flat setup SS, hold FF
   * - F (as built)
     - all 0, 15 ps
     - 1,781, 328
     - 13,246, 59.6%
     - +11.7, +12.5 ps
     - 15,935, +43.4, +27.6 ps
     - +44.8, +5.1 ps
   * - A
     - 40, 60, 75, 120, 500; 10 ps
     - 1,298, 204
     - 12,619, 58.4%
     - +10.9, +9.2 ps
     - 16,308, +111.7, +28.0 ps
     - +69.8, +9.3 ps
   * - B
     - as A; 5 ps
     - 1,240, 133
     - 12,484, 58.2%
     - +10.1, +6.8 ps
     - 16,871, +75.1, +34.6 ps
     - +29.9, +0.8 ps
   * - C
     - 40, 50, 75, 120, 500; 10 ps
     - 1,298, 201
     - 12,616, 58.4%
     - +10.4, +8.5 ps
     - 16,207, +126.1, +38.9 ps
     - +68.7, +5.9 ps
   * - D (adopted)
     - 40, 40, 60, 120, 500; 10 ps
     - 1,298, 213
     - 12,632, 58.5%
     - +18.6, +9.0 ps
     - see below
     - see below

A gave up to 20 ps of the budget on the retire fields and C showed the
strobes 1.4 ps short of theirs (73.6 ps against 75), because the top's
placement moves these arrivals by up to 30 ps from layout to layout. D sets
each budget below the least of the three layouts. B saved 0.2 points more
than A and left flat hold at 0.8 ps, so the margin stays at 10 ps.

Where the area goes
-------------------

The routed partition of D, by the kind of cell (areas from the kit's LEF):

.. list-table::
   :header-rows: 1

   * - cells
     - count
     - um2
     - share of the core
   * - netlist cells, sized
     - 9,982
     - 1,507.0
     - 38.2%
   * - SRAMs
     - 2
     - 561.8
     - 14.2%
   * - hold buffers
     - 1,511
     - 131.0
     - 3.3%
   * - setup repair
     - 429
     - 36.1
     - 0.9%
   * - input and output port buffers
     - 550
     - 43.9
     - 1.1%
   * - clock tree
     - 159
     - 26.0
     - 0.7%

The netlist and the SRAMs alone hold 52.4% of the 3,943 um2 core, which is
the floorplan's 52.1% with the sizing of repair. The port buffers and the
tree add 1.8 points, which no budget changes, so even a partition with no
hold buffer at all would route at about 54.5%. The 1,511 hold buffers add
3.3 points, and 900 of them sit behind the 394 feed-through inputs, whose
minimum of 0 is the top's locked budget.

Result
------

Utilization fell from 59.6% to 58.5% (1.1 points), with 598 fewer hold
buffers and 614 fewer cells, and it still misses the target of 52% within
3 points. The outline goal rules out a larger core. What limits it is the
top's locked minimum input delay of 0 at the feed-through ports, which
leaves about 900 hold buffers behind the dispatch and writeback inputs, and
the partition's own port buffers and tree. The target stays in
``signoff/pending`` with its best figure of 58.5%.
