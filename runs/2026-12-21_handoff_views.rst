Hand-off views and read-back
============================

``make run-handoff`` wrote every view of the final layouts (layout E, commit
``cb37d21``, in a build of its own) in 18 s, and ``make handoff-readback``
read them back: 18 sessions pass, none fail. The first version of these
scripts ran on layout F, with the same results.

Views before and after
----------------------

.. list-table::
   :header-rows: 1

   * - view
     - before
     - after
   * - GDS
     - both levels
     - both levels, the top's checked to hold ``rob_bank`` four times
   * - LEF
     - ``rob_bank`` only
     - both levels, the top's cut to the L
   * - Liberty
     - ``rob_bank`` at SS, TT, FF
     - both levels at SS, TT, FF
   * - netlist, SPEF
     - both levels
     - both levels
   * - SDC
     - the two source files, which need the project's environment
     - 8 files, one per level and mode, with every value resolved
   * - scan and TAP
     - the two chain files, copied into ``netlist/``
     - ``test/``: description, cell order and JSON, traced in the final
       netlists

Top LEF
-------

The router's abstract is a rectangle. Its obstructions covered the whole box
on every layer, the notch included, and on the Pad layer above M9 as well,
which would keep bumps off the block. The supply pins carried the whole grid
from M1 to M9 with its vias (81,759 lines). ``lef_outline.py`` cuts each
obstruction to the die polygon of the final DEF, keeps layers up to M9, and
keeps the supply pins on the M9 straps only (15,782 lines)::

    lef outline: 2 obstruction rectangles a layer (0 0 224.154 106.92, 0 106.92 115.074 219.78)
    lef outline: obstructions up to M9, left out: Pad
    lef outline: 1954 signal pins, 44 supply shapes on M9, farthest pin 0.08 um inside the edge (clk)

An OVERLAP outline of the L was tried on a small macro and dropped. The kit's
technology LEF has no OVERLAP layer, and OpenROAD then warns of an undefined
layer and loses every obstruction of the macro, not only the outline.

SDC per mode
------------

Each level's constraints were read in each mode on the final netlist, with
SS and FF loaded and the routed parasitics, and written out. The port budgets
come out with ``-reference_pin`` at the register nearest the mean clock
arrival. The writer named the slow corner's library in every
``set_driving_cell``, so the file read only with the SS libraries. That name
is taken out, and the top's shift SDC then read clean with the FF libraries
too.

Read-back
---------

The first read-back failed the top's netlist at every corner with 16 drivers
without parasitics. They drive nothing: ``window_base[6:4]`` of each
partition, which the top does not read, and four full-adder carry outputs.
A net without a load has no wire, so the extraction has nothing for it. The
session now tells such drivers apart and fails only on a driver with a load.

::

    readback netlist+spef/moorea_rob with rob_bank.lef and rob_bank_SS.lib: PASS (17107 cells, 0 without a Liberty cell, 16 drivers without parasitics, 16 of them with no load)
    readback lef+lib/moorea_rob_SS: PASS (1954 ports, 1954 LEF signal pins, 224154 x 219780 dbu)
    readback lef outline/moorea_rob: PASS (1956 pins inside the die, obstructions on 19 layers clear of the notch (12311 um2))
    readback sdc/moorea_rob_shift: PASS (clocks clk hclk tck)
    readback gds/moorea_rob: PASS (top cell moorea_rob, 224.154 x 219.780 um, rob_bank merged 4 times)
    handoff readback: 18 passed, 0 failed

Each new check fails on its bad input from ``tests/cases`` (run as the three
new lines of ``check-selftest``, 9 s)::

    selftest handoff_sdc: fails as it should: readback sdc/moorea_rob_func: FAIL ([WARNING STA-0366] port 'dispatch_vaild' not found.)
    selftest handoff_lef: fails as it should: readback lef outline/moorea_rob: FAIL (obstruction on M1 reaches 12310.8 um2 outside the die, ...)
    selftest test_description: fails as it should: test description: FAIL (DescriptionError: chain 3: the netlist and the chain file part at element 283 (scan_out_flop_3 against scan_out_flop_9))

Scan description
----------------

::

    test description: 8 chains of 1256 to 1257 flops, 1 inverting, 7 flops outside the chains, 48 clock gates, 10 SRAMs, IR 4 bits, 3 instructions

The chains traced in the final netlists agree with the chain files of
stitching, lockup latches and clocks included. Chain 7 inverts (1,257 flops),
and partition segments 6 and 7 invert (243 flops each). The flops outside the
chains are the six reset synchronizer stages and ``u_tap.tdo``.

Open
----

* The timing model leaves out exceptions given with ``-to`` or ``-through``
  (the crossing bounds), as the router warned at each corner, so it may be
  tight for paths through a crossing. The Liberty views were read back but
  not compared with flat timing.
* The partition's LEF is read back only through the top's netlist, without a
  check of its shapes.
