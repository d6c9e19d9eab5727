Partition through placement
===========================

Commit ``03b42b6``. The die is sized from the netlist at 52% (flops counted at
their scan size, SRAMs included) with a 1:2 aspect: 46.55 x 90.99 um, against
the 60 x 120 um of the first plan. Scan flops are swapped in after the
floorplan (1,950 SDFH).

Placed timing at SS with ideal clocks, 5% derates and 32 ps uncertainty:
setup WNS +33.8 ps, TNS 0, hold +15.6 ps, 10,950 cells (690 buffers),
utilization 54.0%, SLVT 1.7%. All four modes gave the same setup WNS.

The 200 worst endpoints were all ``window_*`` outputs: window flop, inverter,
port buffer, 84 to 86 ps from clock to pin against the 120 ps the partition
keeps for the gather loop. The worst inner path ran from the exception
candidate group to the held record (18 cells, +113 ps).

``signoff run --early`` on the placed DEF: lock, placement (taps), sdc,
constrained and exceptions pass (SIGNOFF PARTIAL).
