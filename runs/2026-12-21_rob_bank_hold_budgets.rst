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
     - final (E)
   * - dispatch (138 ports)
     - 435
     - 390
   * - writeback (256 ports)
     - 659
     - 504
   * - acknowledge, retire, walk, flush, MBIST start, core reset (29 ports)
     - 84
     - 16
   * - ``scan_in``, ``scan_en``, ``test_mode``
     - 37
     - 0
   * - inside the partition (scan hops, SRAM pins, register paths)
     - 894
     - 567
   * - total
     - 2,109
     - 1,477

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
   * - D
     - 40, 40, 60, 120, 500; 10 ps
     - 1,298, 213
     - 12,632, 58.5%
     - +18.6, +9.0 ps
     - 16,654, +58.4, +29.3 ps
     - +50.0, -0.4 ps (shift)
   * - E (final)
     - 40, 40, 60, 120, 300; 10 ps
     - 1,288, 189
     - 12,605, 58.3%
     - +20.3, +9.4 ps
     - 17,101, +105.3, +30.8 ps
     - +37.8, +11.4 ps

C showed the strobes 1.4 ps short of their budget (73.6 ps against 75),
because the top's placement moves these arrivals by up to 30 ps from layout
to layout, so D set each budget below the least of the three layouts. B
saved 0.2 points more than A and left flat hold at 0.8 ps, so the margin
stays at 10 ps.

D's flat timing failed hold in shift by 0.4 ps on the top's own path from
the TAP's start request into its ``clk`` synchronizer, which the top's
shift repair had left at 10.5 ps before routing. The top now repairs shift
hold to 20 ps. Sign-off of D's partition also showed that ``dispatch_*``
named the output ``dispatch_ready`` in the minimum input delay, that
``scan_in``'s minimum of 500 ps lay above its 300 ps maximum, and that
without hold buffers ``scan_in`` met its first flop with no port buffer.
E mends all three: the dispatch inputs are named by their list,
``scan_in`` takes 300 ps, and the stitch puts a buffer beside each
``scan_in`` pin. E also carries the RTL change of the TAP's start request
(design review case F).

On E the shortest arrivals (flat timing, FF) were 36.4 ps for the
acknowledge group and 57.1 ps for the strobes, 3.6 and 2.9 ps below their
budgets and inside the partition's 10 ps repair margin. The top's sign-off
times these pins against the partition's timing views, which carry what is
left of the partition's own hold margin, and flat hold is +11.4 ps in every
mode::

    FLAT func ff setup 302.8 ps hold 11.4 ps
    FLAT func inputs exception_ack 36.4 ps at u_bank2/exception_ack_group[6]
    FLAT func inputs retire_walk_fields 48.5 ps at u_bank3/retire_group[1]
    FLAT func inputs strobes 57.1 ps at u_bank3/flush_active
    FLAT shift ff setup 4689.5 ps hold 11.4 ps

Where the area goes
-------------------

The routed partition of E, by the kind of cell (areas from the kit's LEF):

.. list-table::
   :header-rows: 1

   * - cells
     - count
     - um2
     - share of the core
   * - netlist cells, sized, and the scan port buffers
     - 9,994
     - 1,505.1
     - 38.2%
   * - SRAMs
     - 2
     - 561.8
     - 14.2%
   * - hold buffers
     - 1,477
     - 129.2
     - 3.3%
   * - setup repair
     - 425
     - 33.8
     - 0.9%
   * - input and output port buffers
     - 550
     - 44.1
     - 1.1%
   * - clock tree
     - 159
     - 26.0
     - 0.7%

The netlist and the SRAMs alone hold 52.4% of the 3,943 um2 core, which is
the floorplan's 52.1% with the sizing of repair. Setup repair, the port
buffers and the tree add 2.7 points, which no hold budget changes, so even
a partition with no hold buffer at all would route at about 55.1%, at the
edge of the target's 3 points. The 1,477 hold buffers add 3.3 points, and
894 of them sit behind the 394 feed-through inputs, whose minimum of 0 is
the top's locked budget.

Result
------

Utilization fell from 59.6% to 58.3% (1.3 points), with 632 fewer hold
buffers and 641 fewer cells, and it still misses the target of 52% within
3 points. The outline goal rules out a larger core. What limits it is the
top's locked minimum input delay of 0 at the feed-through ports, which
leaves about 900 hold buffers behind the dispatch and writeback inputs, and
the partition's own port buffers and tree. The target stays in
``signoff/pending`` with its best figure of 58.3%.
