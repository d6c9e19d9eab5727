Own checks on the final files
=============================

The project's own checks from ``flow/checks.mk`` and the top's flow make file
were run on the final files of both levels. Every tool run used 4 threads.
The check scripts and the top's constraints were those of commit
``5b80c57``.

Files
-----

.. list-table::
   :header-rows: 1

   * - level
     - files
     - SHA-256 (first 12 digits)
   * - ``rob_bank``
     - ``final/rob_bank.v``, ``.def``, ``.spef``, ``scan/chains.json``
     - ``ae505913309b``, ``24dfab8b6469``, ``59afbd8eecc5``, ``50c7a41bb75a``
   * - ``moorea_rob``
     - ``final/6_final.v``, ``.def``, ``.spef``, ``scan/chains.json``
     - ``2c57c875ba02``, ``54bbca359c9e``, ``fc7ec5ee25d7``, ``97d36d439fe0``

The top's files are those of its final stage with stamp ``fd5482462f1b``,
the layout on which the top's whole sign-off runs. They were copied before
the checks started, so no check read a layout that was being rewritten.
Flat timing reads sign-off's parasitics of both levels (one extraction,
which sign-off writes for SS and FF alike). The partition's sign-off
extracted its parasitics from the same DEF as above.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - target
     - inputs
     - result
   * - ``check-selftest``
     - every check on its bad input
     - ``tests/cases``
     - PASS, each of the 5 checks failed for its stated reason (22 s)
   * - ``scan-sim-rob_bank``
     - scan shift
     - partition netlist and chains
     - PASS, 8 chains of 243 and 244 flops, each pattern after exactly its
       length (58 s)
   * - ``xcheck-rtl``
     - four-state reset
     - RTL
     - PASS, 74 control outputs known in each of 64 cycles after reset
   * - ``xcheck-netlist``
     - four-state reset
     - partition's final netlist, top's synthesis netlist
     - PASS, 74 of 74 outputs known
   * - ``xcheck-netlist``
     - four-state reset
     - final netlists of both levels
     - PASS, 74 of 74 outputs known
   * - ``scan-sim-moorea_rob``
     - scan shift
     - both final netlists, both chain files
     - PASS, 8 chains of 1,256 and 1,257 flops (171 s)
   * - ``check-floorplan-routed``
     - floorplan and scan
     - both final DEFs
     - PASS, 63 items, longest top hop 20.7 um
   * - ``check-targets``
     - targets outside sign-off
     - both final DEFs and chains, sign-off reports
     - FAIL, 3 items (below)
   * - ``flat-timing``
     - flat timing, 4 modes at SS and FF
     - both final netlists, sign-off's parasitics
     - FAIL in every mode (below)

Targets
-------

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - limit
     - result
   * - SLVT share, partition, top, overall
     - 1.9%, 5.7%, 2.8%
     - 28%
     - PASS
   * - partition utilization, routed
     - 59.6%
     - 52% within 3 points
     - FAIL
   * - IR drop, partition
     - 0.41%
     - 0.6%
     - PASS
   * - IR drop, top
     - 2.44%
     - 1.8%
     - FAIL
   * - IR drop, top and partition together
     - 2.84%
     - 2.4%
     - FAIL
   * - SRAM power, partition and top
     - 4.96 and 3.13 mW for the least
     - 3.0 mW each
     - PASS
   * - chains, both levels
     - spread 1 flop, longest hop 17.5 um (partition) and 20.7 um (top)
     - spread 8, hop 25 um
     - PASS

The routed partition holds 59.6% of its core in cells and SRAMs. The
floorplan check measures the same partition at 52.1% as floorplanned, so
the 7.5 points came from the clock tree, hold buffers and repair. This is a
miss against the target and stays open.

The IR and SRAM power items read the sign-off reports of each level. The
top's report is from its whole sign-off of the same layout (the DEF's hash
in the report matches). Its worst drop is 17.0 mV on VDD (2.44%) and
16.1 mV on VSS (2.30%), both at the top's SRAM ``u_pc_store.u_macro``.
Sign-off adds 3 mW to each top SRAM in the drop analysis, which raises the
SRAM power of the top from 2.7 to 8.7 mW, and its own IR check fails on the
same figure. Both IR items stay open as misses. The least SRAM of the top
passes its power target at 3.13 mW only with those added 3 mW.

Flat timing
-----------

The flat check fails in all four modes for two reasons.

Port budgets are timed from the ideal clock edge. The script reads the
top's constraints before it marks the clock tree as built, so the
constraints' ``at_mean_arrival`` gives ``-clock clk`` without a reference
pin, and every input and output delay counts from time zero instead of
from the mean clock arrival. Input hold then fails by about the clock
latency (``dispatch_pc[12]`` to ``u_ring.entry_pc[12]``), and output setup
fails by the same amount on the free-list outputs. The stage report of the
top sets ``clock_tree_built`` before it reads the constraints.

Drivers without parasitics. Sign-off's extraction of the top leaves out 44
drivers, which the check counts as failures: 40 AHB inputs that the slave
never reads (``haddr[1:0]``, ``hburst``, ``hprot``, ``htrans[0]`` and
``hwdata[31:2]``) and the carry outputs (``CON``) of 4 full adders in the
top that drive nothing. None of them has a load. Sign-off requires every
loaded net to be annotated, so it does not flag them. With the flow's SPEF
of the top only the 4 adder outputs are left.

To see what the timing would be with the budgets placed as intended, we
also ran a copy of the script (kept in the build folder, not in the
repository) that sets ``clock_tree_built`` before reading the constraints.
It still fails on the 44 drivers. Its figures are below with the top's
sign-off report of the same layout, which times the partitions by their
Liberty views, and the flow's final report.

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - flat, as checked
     - flat, budgets at mean arrival
     - sign-off
     - flow final report
   * - setup at SS, func, capture, mbist
     - -198.9
     - +41.9
     - +41.9
     - +43.0
   * - setup at SS, shift
     - +4,164.4
     - +4,446.1
     - +4,420.9
     - n/a
   * - hold at SS, every mode
     - -276.4
     - +20.1
     - +36.0
     - +58.9
   * - hold at FF, every mode
     - -159.5
     - +3.4
     - +9.3
     - +33.3
   * - gather loop from ``u_bank1``, SS
     - +218.7
     - +218.7
     - +217.2
     - +199.7
   * - gather loop from ``u_bank2``, SS
     - +310.1
     - +310.1
     - not listed
     - +296.7
   * - flush outputs, SS
     - not reported apart
     - +162.5
     - +228.5
     - +220.7
   * - free-list outputs, SS
     - -198.9
     - +105.3
     - +162.4
     - +111.1

The flat run with the budgets at the mean arrival gives the same worst
setup as sign-off in the functional modes (+41.9 ps). Its
hold is 6 to 16 ps tighter and its port paths 57 to 66 ps tighter, because
its clock reference is earlier. In the flat run the register nearest the
mean arrival of clk is inside ``u_bank1``, clocked at 296 ps at SS, while
sign-off, which sees only the top's own registers, uses one clocked at
345 ps.

Not run
-------

- ``equiv-rob_bank`` compares the netlist of the CI flow's placed
  partition, not a final file. Sign-off's equivalence check passed on the
  same layout.
- ``check-floorplan`` reads the placed top. Its routed form was run.
- Sign-off lists one path per endpoint, so it gives no figure of its own
  for the gather loop from ``u_bank2``.

After the fix
-------------

``scripts/flat_timing.tcl`` now sets ``clock_tree_built`` before it reads
the constraints, so the port budgets count from the mean clock arrival as in
sign-off, and it fails only on loaded drivers without parasitics. Run again
on the same files with sign-off's parasitics of both levels, every mode
passes:

::

    FLAT func ss setup 41.9 ps hold 20.1 ps
    FLAT func ff setup 266.1 ps hold 3.4 ps
    FLAT func func_window_u_bank1 slack 218.7 ps
    FLAT func func_window_u_bank2 slack 310.1 ps
    FLAT func func_outputs_setup slack 105.3 ps
    FLAT func PASS   (shift, capture and mbist: PASS)

Flat hold at FF is 5.9 ps below the top run's (3.4 against 9.3 ps), because
the top run times the partitions by their Liberty views. The check still
fails on its bad SPEF input (49,956 loaded drivers without parasitics).
