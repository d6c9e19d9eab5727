Moorea-ROB integration notes
============================

Moorea-ROB is delivered as one hard block in the shape of an L, which wraps
around the rename block of its core. It connects to the rename block and the
four clusters over the ports of the Moorea-ROB interface page, to the fabric
over AHB-Lite, and to the test logic of the chip over the TAP and eight scan
chains. These notes list what the chip gets from the block and what the
chip must provide in return.

Views
-----

``make handoff`` builds every view below from a clean checkout, after the
layouts of both levels, and collects them under ``build/handoff/``. On
layouts that are already built, ``make run-handoff`` writes the views alone,
and ``make handoff-readback`` then reads each of them back once in a clean
session. The block comes in two speed grades with the same outline, pins
and port budgets (specification, Speed grades): the targets above build the
937.5 MHz grade, and with ``GRADE=1066`` they build the 1,066.7 MHz grade's
views under ``build/handoff_1066/``, with the same file names. Figures that come from a run, such as the size, the insertion delay
and the power, are in the run records.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - contents
   * - GDS
     - ``gds/moorea_rob.gds``, ``gds/rob_bank.gds``
     - the whole block with the four partitions merged in, and the partition
       alone
   * - LEF
     - ``lef/moorea_rob.lef``, ``lef/rob_bank.lef``
     - outline, pins and obstructions of each level
   * - Liberty
     - ``lib/moorea_rob_{SS,TT,FF}.lib``, ``lib/rob_bank_{SS,TT,FF}.lib``
     - timing of each level at the SS, TT and FF corners of the kit
   * - netlist
     - ``netlist/moorea_rob.v``, ``netlist/rob_bank.v``
     - gate-level Verilog of the top, with the partitions as ``rob_bank``
       instances, and of the partition
   * - SPEF
     - ``spef/moorea_rob.spef``, ``spef/rob_bank.spef``
     - extracted parasitics of each level's own nets
   * - SDC
     - ``sdc/moorea_rob_{mode}.sdc``, ``sdc/rob_bank_{mode}.sdc``
     - one file per level and mode (``func``, ``shift``, ``capture``,
       ``mbist``)
   * - scan and TAP
     - ``test/moorea_rob_test.rst``, ``test/moorea_rob_scan_order.tsv``,
       ``test/moorea_rob_scan.json``
     - chains in cell order with lockup latches and inversion, mode
       settings, TAP instructions and MBIST status
   * - spare cells
     - ``spares/moorea_rob_spares.tsv``, ``spares/rob_bank_spares.tsv``
     - every spare cell of each level with its cell, place, orientation,
       tie net and, for a flop, its clock net (see Spare cells)

The top's LEF gives the L. Its obstructions cover M1 to M9 over the two arms
and leave the notch free, and nothing is obstructed above M9, so bumps can
land on the block. The supply pins ``VDD`` and ``VSS`` are the M9 straps,
where the bumps land, and the grid below them lies under the obstructions.
Signal pins sit on their edges on M4 and M5, except that the pins on the two
notch edges stop 0.08 um short of the edge, because the router takes the
notch for wide metal. The chip's wires therefore reach 0.08 um into the
outline there. The LEF has no OVERLAP outline of the L, because the kit's
technology LEF defines no OVERLAP layer and a reader then drops the macro's
obstructions altogether. A placer of the chip sees the bounding box as the
size and must keep its own cells out of the notch by the obstructions alone.

Each Liberty view is written from the routed database and its parasitics in
a session of its own corner, with the partitions timed by their own views of
that corner. The constraints are those of the layout (functional clocks,
``scan_en`` and ``test_mode`` free) without port drivers. The model leaves
out exceptions given with ``-to`` or ``-through``, which are the bounds of
the clock crossings and their hold exceptions, so it can be tighter than the
block for paths through a crossing. The partition's views are the abstract
that the top was built with. A view written with several corners loaded
would take the slow corner's clock-to-output at FF and hide hold misses at
the level above, so the read-back holds every clock-to-output arc of each
level to be faster at TT than at SS and faster at FF than at TT (at FF
the median arc is about 0.54 of its SS delay).

Each SDC is the level's constraints read in its mode on the final netlist and
written out again, so it needs neither the project's environment variables
nor the script that the constraints source. Values that the constraints
compute are written as they came out: port budgets count from a register
that stands for the mean clock arrival (``-reference_pin``), and the port
driver is named without its library, so the file reads with the libraries of
any corner. Internal pins,
such as the BIST select and the reference registers, are named as in the
final netlist, so each file fits only the netlist it was written on.

The scan and TAP description is generated from the final netlists, the chain
files of stitching, the SDC files and the RTL. The Moorea-ROB test engineering
page explains what it describes.

The kit's SRAM macro has only a typical timing view and no layout. Its
timing at SS and FF is derated from the typical view, so each figure that
depends on it is an estimate, and the GDS holds no drawn layout for the ten
SRAMs. The block relies on one behaviour of the macro that no timing view
states: a read of a word that is written in the same cycle returns the old
word. MBIST reads and writes a word on one edge in its read-and-write
elements. The macro that replaces the kit's must keep this rule over the
separation of its clocks given below.

SRAM read and write clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each SRAM gets its read clock ``rclk`` and its write clock ``wclk`` from a
clock gate of its own on ``clk``, so the two edges of one cycle reach the
macro at slightly different times. The block relies on the macro in two
cases. A word that is read and written on the same edge of ``clk`` must
read as the old word, and a word that is read on the edge after the one that
wrote it must read as the new word. The behavioural model takes a write at
the rising edge of ``wclk`` and puts it into the array at the falling edge,
so in the model both cases hold for any separation below half a period
(468.75 ps at 1,066.7 MHz). A real macro will have a much tighter window.

The block keeps the rising edge of ``rclk`` within 150 ps of that of
``wclk``, either way, for every macro at every corner of both grades. The
macro that replaces the kit's must therefore meet the following, with T the
period of ``clk`` (937.5 ps at 1,066.7 MHz):

* A read on the same edge as a write returns the old word for any ``rclk``
  edge from 150 ps before to 150 ps after the ``wclk`` edge.
* A read on the next edge returns the new word, for an ``rclk`` edge as
  early as T less 150 ps after the ``wclk`` edge of the write (787.5 ps at
  1,066.7 MHz).

The worst separation measured on the final layouts is 43.7 ps (at
``u_exception_sram.u_macro``, SS, 937.5 MHz). The bound of 150 ps keeps
about 105 ps in hand for a change of either level's clock tree, which moves
the two clocks of an SRAM against each other.

``make sram-clocks`` times both levels flat with the partitions' netlists
and parasitics in the mode ``func``, and takes the early and late arrival of
the rising edge of ``clk`` at each macro's ``rclk`` and ``wclk`` with the
SDC's OCV derates. TT is timed with the same parasitics as SS and FF,
because the flow extracts one set. The separation of a macro runs from its
earliest ``wclk`` less its latest ``rclk`` to its latest ``wclk`` less its
earliest ``rclk``, and the check fails where it goes beyond 150 ps either
way (``SRAM_CLOCK_BOUND_PS``). The derates act on the whole path from the
``clk`` port, including the part that both clocks share, so each figure is
mostly that spread. Midway between early and late, the two clocks of every
macro lie within 5.3 ps of each other.

The tables below come from layouts H (937.5 MHz) and I (1,066.7 MHz), the
final layouts that commit 5e3848c builds, read by ``make sram-clocks`` and
``make sram-clocks GRADE=1066``. Each run prints its grade's table in this
form and writes it to ``sram_clocks/table.rst`` in the grade's checks folder
(``build/checks/`` or ``build/checks_1066/``). A positive figure means that
``wclk`` arrives after ``rclk``.

.. list-table:: wclk less rclk at the 937.5 MHz grade (ps)
   :header-rows: 1

   * - macro
     - SS
     - TT
     - FF
   * - ``u_bank0/u_sram0.u_macro``
     - -42.9 to 38.6
     - -28.8 to 25.9
     - -21.6 to 19.4
   * - ``u_bank0/u_sram1.u_macro``
     - -42.0 to 40.5
     - -30.3 to 25.8
     - -24.5 to 18.3
   * - ``u_bank1/u_sram0.u_macro``
     - -43.0 to 38.6
     - -28.9 to 26.0
     - -21.7 to 19.5
   * - ``u_bank1/u_sram1.u_macro``
     - -42.1 to 40.6
     - -30.4 to 26.0
     - -24.6 to 18.4
   * - ``u_bank2/u_sram0.u_macro``
     - -43.3 to 38.9
     - -29.1 to 26.3
     - -22.0 to 19.8
   * - ``u_bank2/u_sram1.u_macro``
     - -42.4 to 40.9
     - -30.7 to 26.2
     - -24.9 to 18.7
   * - ``u_bank3/u_sram0.u_macro``
     - -43.2 to 38.9
     - -28.8 to 26.0
     - -21.6 to 19.4
   * - ``u_bank3/u_sram1.u_macro``
     - -42.3 to 40.9
     - -30.4 to 25.9
     - -24.5 to 18.3
   * - ``u_exception_sram.u_macro``
     - -33.1 to 43.7
     - -24.4 to 31.1
     - -19.5 to 23.7
   * - ``u_pc_store.u_macro``
     - -40.0 to 38.0
     - -28.2 to 27.2
     - -21.9 to 21.4

.. list-table:: wclk less rclk at the 1,066.7 MHz grade (ps)
   :header-rows: 1

   * - macro
     - SS
     - TT
     - FF
   * - ``u_bank0/u_sram0.u_macro``
     - -39.9 to 40.2
     - -26.8 to 27.2
     - -20.4 to 20.8
   * - ``u_bank0/u_sram1.u_macro``
     - -39.8 to 38.5
     - -26.7 to 25.7
     - -20.2 to 19.2
   * - ``u_bank1/u_sram0.u_macro``
     - -40.0 to 40.3
     - -26.9 to 27.3
     - -20.4 to 20.9
   * - ``u_bank1/u_sram1.u_macro``
     - -39.9 to 38.6
     - -26.8 to 25.8
     - -20.2 to 19.3
   * - ``u_bank2/u_sram0.u_macro``
     - -40.4 to 40.7
     - -27.3 to 27.7
     - -20.8 to 21.2
   * - ``u_bank2/u_sram1.u_macro``
     - -40.4 to 39.1
     - -27.2 to 26.2
     - -20.6 to 19.6
   * - ``u_bank3/u_sram0.u_macro``
     - -40.2 to 40.5
     - -27.1 to 27.5
     - -20.6 to 21.0
   * - ``u_bank3/u_sram1.u_macro``
     - -40.2 to 38.9
     - -27.0 to 26.0
     - -20.4 to 19.5
   * - ``u_exception_sram.u_macro``
     - -37.6 to 36.9
     - -26.5 to 25.9
     - -20.3 to 19.8
   * - ``u_pc_store.u_macro``
     - -38.8 to 35.7
     - -27.2 to 25.2
     - -20.8 to 19.3

Spare cells
-----------

Both levels carry sets of spare cells, so that a small functional change
(a gate term or two, an inverted condition, one more register bit) can be
made later in metal only, next to the logic that it changes. A set is
placed as one group of cells in two rows. The partition's set holds 14 kit
cells and the top's 8, each with one ``TIEHIx1`` and one ``TIELOx1`` of
its own:

.. list-table::
   :header-rows: 1

   * - function
     - ``rob_bank``
     - ``moorea_rob``
   * - inversion
     - 2 ``INVx1``
     - 2 ``INVx1``
   * - NAND
     - 2 ``NAND2xp5``, 1 ``NAND3xp33``
     - 1 ``NAND2x1``
   * - NOR
     - 2 ``NOR2xp33``, 1 ``NOR3xp33``
     - 1 ``NOR2x1``
   * - AND-OR and OR-AND
     - ``AOI22xp5``, ``OAI22xp5``, ``OAI21xp5``
     - ``AO21x1``
   * - XOR
     - ``XOR2xp5``
     - ``XOR2x2``
   * - buffer
     - ``BUFx4``
     - ``BUFx4``
   * - flop
     - ``SDFHx1``
     - ``SDFHx1``

The complex gates follow what each level's synthesized netlist uses most:
inverting AOI and OAI terms in the partition, AO terms at the top. Every
cell is RVT, and each set keeps to the cells that its level's synthesis and
repair may use, so the top's set has no thin (``xp``) cells. Its gates are
therefore about twice the size of the partition's, and its set is the
lighter one. The top's ``AO21x1`` serves as an AND2 with its B input left
on the tie, or as an OR2 with A2 moved to the tie high, so a three-input
NAND or NOR term takes the ``AO21x1`` and the NAND2 or NOR2 of one set. Its
XOR is the x2, which is narrower than the x1 and loads its inputs less.
Each instance is named ``spare_<set>_<kind>`` (for example
``spare_07_nand3``), and the tie nets of a set are ``spare_<set>_one`` and
``spare_<set>_zero``.

Each gate input is tied to the value that leaves it without effect when
an ECO uses only part of the gate: NAND and OAI inputs to 1, and NOR, AOI,
AO, OA, XOR, inverter and buffer inputs to 0. A NAND3 can therefore serve
as a NAND2 by moving two of its inputs, with the third left on its tie. The
gates' outputs are open. The gates, the tie cells and the tie nets are
dont_touch in the layout database, so that timing repair leaves them alone,
and an ECO script must clear that attribute on what it rewires.

The spare flop of a set is a scan flop on the clock of the register nearest
to it, taken at the clock's ungated root (``clk``, ``hclk`` or ``tck``), and
the clock tree was built with it as a sink. Its ``D`` is tied to 0, and it is
stitched into the scan chains like any other flop, so an ECO that uses it
rewires ``D`` and adds loads to ``QN`` and needs no new clock or scan wiring.
The flop is not dont_touch, because the tree builder stops on such a sink,
so repair may resize it.

Sets are spread over each level's logic so that every cell of the
synthesized netlist lies within 15 um of every cell of some whole set, and
the logic where changes are likeliest is reached by two sets: the
completion window, the writeback registers and the exception logic in the
partition, and the retire logic, the counters and the AHB registers in the
top's corner. Channels and rows that hold only buffers have none. The sets
take 1 to 2% of each level's standard-cell area. At the top the 15 um
reach, not the cell count, sets how many sets are needed. With the earlier
set of 11 cells, staying within 2% would have needed at least 2,250 um2 of
top cells, against about 2,100 um2 on layouts L and M. The reach is kept,
and the share is met through what a set holds, which is why the top's set
is the lighter one. A share outside 1 to 2% is listed with its cause.

``make check-spares`` measures the distance and the share on the final DEFs
and checks every set's cells, ties and open outputs, and it writes the
spare-cell listings of the hand-off. On layouts P and Q the top has
31 sets at 1.46% of its cell area on P and 26 at 1.24% on Q, with every
cell within 14.21 and 13.89 um of a whole set; the partition has 17 and 16
sets at 1.49% and 1.40%, within 13.66 and 13.45 um. The run record "Spare cells at both levels"
gives the counts, distances and pictures of earlier layouts.

The spare gates are not tested until an ECO connects them, since their
inputs are tied and their outputs open. The spare flops are on the chains
and shift like any other. No spare flop sits on ``tck``, because no set
lies nearest a TAP register, so a register added to the TAP would move a
spare flop's clock pin to a ``tck`` leaf net, which that tree was not
balanced for.

Clocks and resets
-----------------

The chip provides three asynchronous clocks and their resets. Their
frequencies are given in the interface page.

.. list-table::
   :header-rows: 1

   * - clock
     - reset
     - what the chip must provide
   * - ``clk``
     - ``rst_n``
     - ``clk`` runs while ``rst_n`` is low, and ``rst_n`` stays low for at
       least 8 ``clk`` cycles
   * - ``hclk``
     - ``hresetn``
     - ``hclk`` runs while ``hresetn`` is low, and ``hresetn`` stays low for
       at least 4 ``hclk`` cycles
   * - ``tck``
     - ``trst_n``
     - ``tck`` may stop, and ``trst_n`` acts without it

``rst_n`` and ``trst_n`` are taken asynchronously and synchronized inside
the block. ``hresetn`` is a synchronous input timed like the other AHB
inputs, as AMBA AHB-Lite releases it in step with ``hclk``. The minimum
lengths make sure that the other end of each handshake between
domains sees the reset too, because ``hclk`` is more than twice as slow as
``clk``. Each reset may be applied alone while the others run.

``clk`` and ``rst_n`` enter at the inner corner of the L, which is the
trunk of the block's clock tree. The block's insertion delay is in its
Liberty view, and its port budgets count from the mean clock arrival at its
registers, so the chip times the ports against that view.

Obligations of the rename block and the clusters
------------------------------------------------

The block relies on the following. Breaking one of them can hang the
retire or flush sequence, or free a register twice.

* Every group drawn from ``dispatch_group`` gets exactly one micro-op write
  in each cluster of its mask, and none elsewhere. The mask is never 0, and
  each write holds at least one micro-op.
* Every micro-op write of a drawn group is delivered, also after the group
  has been flushed. A flush walk waits for these writes.
* A writeback for a micro-op is presented only after the cycle in which its
  micro-op write was transferred. A writeback to a slot that is not yet
  written is ignored, and the group would then never complete.
* No writeback of a flushed group is presented after the flush window has
  closed, which is when ``dispatch_ready`` rises again after the flush.
* After a core reset, no micro-op write or writeback of a group drawn before
  the reset is presented. The rename block and the clusters are expected to
  be reset with the core. A leftover write would mark an entry written, and
  the retire of the next group in that entry would free a register that the
  group never held.
* In functional use ``scan_en`` and ``test_mode`` are 0.

Placement and power
-------------------

The notch, a quarter of the block's bounding box, belongs to the rename
block and holds no cell, route or strap of Moorea-ROB. The micro-op write
and free-list pins of each cluster lie on the notch edges next to that
cluster's partition, and the ring ports and ``freelist_retire_`` near the
inner corner. The writeback pins of each cluster are on the outer edge of
its partition. ``flush_`` leaves at the end of the bottom arm, and the AHB,
TAP, scan and fabric clock pins at the outer corner. The specification's
floorplan section gives the placement of the partitions.

The block routes signals up to M7 and carries its power on M8 and M9, so the
chip routes nothing over it. Power comes from bumps on a 50 um pitch for
each rail, landing on the block's M9 straps. The block's static IR-drop
budget, split between the top and the partitions, is given in the
specification's power section. The chip's drop down to the bumps is outside
that budget.

Scan and TAP
------------

The block has eight scan chains, from ``scan_in[7:0]`` to ``scan_out[7:0]``,
and is shifted at 100 MHz. ``test_mode`` is held at 1 for the whole scan
test, which holds the internal resets inactive and lets scan control all
flops. ``scan_en`` is 1 while shifting and 0 for capture, which runs at the
functional periods. ``scan_out`` changes right after the rising edge of the
shift clock. The scan description in the hand-off gives each chain's cells
in order and whether it inverts the data, and the Moorea-ROB test engineering
page explains the chains, the TAP and MBIST.

The TAP follows 1149.1, and ``tck`` may be stopped whenever the TAP is not
in use. It can be the only TAP on its chip-level chain or sit in series with
others, and its instructions and IDCODE are listed in the interface page.

MBIST
-----

MBIST tests all ten SRAMs with March C- at ``clk`` speed. It can be started
from the TAP or over AHB, and is taken only while the ring is empty and no
flush is running, which is always the case straight after a core reset.
While it runs, dispatch is not ready. A run takes under a microsecond.

From the TAP, load ``MBIST_START``, shift a 1 through Update-DR, then load
``MBIST_STATUS`` and capture it until the done bit is set. Over AHB, write 1
to ``COMMAND`` and read ``MBIST_STATUS`` until done. In both views the pass
bit gives the overall result, the fail bits name the SRAM, and the source
bit says which port started the run. The test engineering page gives the
sequence bit by bit.
