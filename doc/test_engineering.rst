Moorea-ROB test engineering
===========================

Moorea-ROB is tested in three ways. Full scan over eight chains covers the
logic of the top and of the four ``rob_bank`` partitions, an IEEE 1149.1 TAP
gives access to the identification code and to memory test, and MBIST runs
March C- on the ten SRAMs at ``clk`` speed. This page explains how these are
built, so that a new colleague can set up patterns and read the results.
Everything that depends on a particular layout, such as the cell order of each
chain, is in the generated scan description that ``make handoff`` writes into
``build/handoff/test/``. That description is traced from the final netlists
and must agree with the chain files of stitching, or it is not written.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``moorea_rob_test.rst``
     - chains, lockup latches, mode settings, cells outside the chains, TAP
       instructions and MBIST status, as tables
   * - ``moorea_rob_scan_order.tsv``
     - every cell of every chain from scan-in to scan-out, with its clock and
       the parity of the data at its scan input
   * - ``moorea_rob_scan.json``
     - the same facts in one file for tools

Figures on this page come from the layout that the hand-off views and
read-back run record describes.

Scan chains
-----------

Every flop of the design is in a chain, except for the few listed in "Cells
outside the chains" below. Scan is stitched at each level in placement
order, so the chains follow the floorplan rather than the module hierarchy.
Top chain k runs as follows:

#. from ``scan_in[k]`` through top segment k, which starts at the outer
   corner next to the scan ports,
#. through a lockup latch on ``clk``,
#. through segment k of ``u_bank0``, ``u_bank1``, ``u_bank2`` and ``u_bank3``
   in that order, each ending in the partition's own lockup latch,
#. into ``scan_out_flop_k``, a rising-edge flop at the outer corner that
   drives ``scan_out[k]``.

Chain 0 also holds the TAP flops (``tck``) and the AHB flops (``hclk``) at its
start, with a lockup latch at each change of clock, so that it reads
``tck`` flops, latch, ``hclk`` flops, latch, ``clk`` flops, latch,
partitions. The other seven chains hold ``clk`` flops only.

Balance
~~~~~~~

A top chain holds four copies of the same partition segment, so each
partition's eight segments are kept within one flop of each other, and the
top segments make up the rest. On layout P (937.5 MHz, release 2.1) each partition holds
1,908 flops, in four segments of 239 and four of 238, and the top holds 2,318
flops in its eight segments. The chains come out at 1,244 flops (chains 0 to
6) and 1,242 (chain 7), so a full load or unload takes 1,244 shift cycles. The
specification allows a spread of 8 flops.

Inversion
~~~~~~~~~

The kit's scan flop has only an inverting output (QN), so every flop inverts
the shifted data, and a chain inverts when it holds an odd number of flops
plus inverters. The scan description gives the parity of each chain and of
each cell's scan input. A cell with parity 1 loads the complement of the bit
that was applied at ``scan_in``, and a chain marked as inverting delivers the
complement of what was shifted in. On layout P no chain inverts,
since each chain passes the same segment of all four partitions.

Lockup latches
~~~~~~~~~~~~~~

Each lockup latch is a DLL cell, which is open while its clock is low. It
passes a bit launched on a rising edge only at the falling edge, half a cycle
later, so the next element takes it on the following rising edge even when
its clock arrives later than the launching one. We put one at every change of
clock domain, wherever a chain leaves a top segment for a partition, and at
the end of each partition segment, because the long runs between the arms
carry the hold risk of shift at FF. Layout P has 11 latches at the
top and 8 in each partition.

Cells outside the chains
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - cells
     - why they stay out
   * - the two stages of each reset synchronizer (``u_core_reset_sync``,
       ``u_mbist_control.u_tap_reset_sync``)
     - they need an asynchronous clear, for which the kit has no scan flop,
       and a scan multiplexer between the two stages would break the
       synchronizer. ``test_mode`` holds them off in every test mode, so they
       have nothing to capture.
   * - ``u_tap.tdo``, ``u_tap.instruction``, ``u_tap.mbist_request``
     - they change on the falling edge of ``tck`` as 1149.1 requires, ``tdo``
       in the shift states and the instruction and the MBIST start request
       in Update-IR and Update-DR. In a chain they would take ``scan_in``
       within half a shift cycle. ``tdo`` shows its value.
   * - the clock gates (ICG cells)
     - they are opened by ``scan_en`` in shift, see below
   * - the ten SRAM macros
     - they are tested by MBIST

The TAP's state flops, the shift stage of its instruction register and the
acknowledge of its status handshake also need an asynchronous clear
(``trst_n``, and ``rst_n`` for the acknowledge). They are in chain 0 with an
AO22 scan multiplexer in front of each, which selects the chain while
``scan_en`` is 1.

Spare cells
~~~~~~~~~~~

Both levels carry sets of spare cells for later metal-only changes
(Moorea-ROB integration notes, Spare cells). The spare flop of each set
(``spare_<set>_flop``) is on the chains. It is placed and clocked before
stitching, so the stitching takes it in placement order like any other flop
of its clock, and the chains stay balanced and within the hop limit with
it. Its ``D`` is tied to 0, so capture loads a 0 into it and shift tests its
scan path. We keep it on the chains because a flop that an ECO later takes
into use is then already controllable and observable, with no change to the
chains or to the pattern set's chain lengths. The generated scan description
counts the spare flops of each level in its "Spare flops" table, and the
scan order file shows where each one sits.

The spare gates have their inputs tied and their outputs open, so their
faults cannot be detected and ATPG should class them as untestable (unused
logic) rather than count them as lost coverage. Once an ECO connects a
spare gate, it becomes ordinary logic between scanned flops and is covered
like the rest.

Shift and capture
-----------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - ``clk``
     - ``hclk``
     - ``tck``
   * - shift
     - 1
     - 1
     - 10 ns
     - 10 ns
     - 10 ns
   * - capture
     - 0
     - 1
     - 1,066.7 ps
     - 2,500 ps
     - 20 ns

All three clocks are pulsed together in shift, at 100 MHz with their rising
edges aligned, and shift timing is closed for exactly this (at SS, with hold
at FF as well).
``scan_out`` changes right after the rising edge, because the last element of
each chain is a rising-edge flop, so the tester strobes it before the next
rising edge. Inputs are timed with half the shift period outside the block.

Capture runs at the functional periods, which makes it an at-speed test of
the paths inside each clock domain. Paths between clocks are timed in
capture only as a maximum delay with no hold check, because in functional
use every crossing goes through a synchronizer. We therefore pulse one clock
per capture, or mask the flops that receive a crossing when two clocks pulse
in the same capture.

``test_mode`` is 1 for the whole test, shift and capture alike. It holds the
synchronized core and AHB resets inactive, keeps the reset synchronizers from
being cleared, and holds off the TAP's ``trst_n`` clears and the clears of
its MBIST start request and status acknowledge. Scan then controls every
flop in the chains, and no pattern can reset the logic through the reset
pins. The reset paths
are therefore not covered by scan. In functional use ``scan_en`` and
``test_mode`` are 0.

Clock gating in test
~~~~~~~~~~~~~~~~~~~~

Every clock gate is an ICG cell with its test enable (SE) on ``scan_en``. In
shift all gated clocks therefore pulse on every shift edge and every flop
behind them shifts. In capture the gates follow their functional enables,
which come from scanned flops, so a pattern controls whether a gated flop
captures. Layout P has 52 gates, 4 at the top and 12 in each
partition.

SRAMs in shift and capture
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each SRAM wrapper gates the macro's read and write clocks with its own ICG
cells, which pulse on every shift edge. The wrapper therefore holds both the
read enable and the write enable off while ``scan_en`` is 1, so shifting
never writes shifted data into an SRAM or reads one. In capture the enables
follow the scanned logic, so a pattern may write or read an SRAM. The
macros are not scanned and their contents are unknown to ATPG, so the flops
that take SRAM read data should be masked unless the pattern has written the
word first.

TAP
---

The TAP is a 16-state 1149.1 controller with a 4-bit instruction register,
which captures 0001. ``tms`` and ``tdi`` are sampled on the rising edge of
``tck``, and ``tdo`` changes on the falling edge and is 0 outside Shift-IR and
Shift-DR. The instruction changes on the falling edge in Update-IR.
``trst_n`` puts the controller in Test-Logic-Reset without ``tck``, and
IDCODE is then selected. The data registers shift least significant bit
first.

.. list-table::
   :header-rows: 1

   * - opcode
     - instruction
     - data register
   * - 0001
     - ``IDCODE``
     - 32 bits, captures 0x24D52001
   * - 1000
     - ``MBIST_START``
     - 1 bit, captures 0; Update-DR with 1 requests an MBIST start
   * - 1001
     - ``MBIST_STATUS``
     - 16 bits, captures the MBIST status word
   * - any other
     - ``BYPASS``
     - 1 bit, captures 0

The TAP's MBIST start request leaves reset only on ``tck`` edges, two of them
after ``trst_n`` and ``rst_n`` are both high. An Update-DR of ``MBIST_START``
entered at the second rising edge of ``tck`` after ``trst_n`` and ``rst_n``
are both high, or later, makes a start request; one entered earlier is
dropped.

MBIST
-----

One engine in each partition and one at the top run March C- on their two
SRAMs each, one address per cycle, in six elements of 128 words. A run
therefore takes 768 ``clk`` cycles plus a few to start and finish, under
0.9 us at 937.5 MHz. Dispatch is held not ready while it runs, and all SRAM
words are 0 at the end.

A start is taken only while the ring is empty, no flush is running and no run
is busy. Straight after a core reset that always holds, so the usual
sequence is a core reset followed by the start. A start that arrives at
another time is ignored. When both sources ask in the same ``clk`` cycle, one
run starts and the AHB request owns it.

Running from the TAP
~~~~~~~~~~~~~~~~~~~~

#. Reset the TAP, then clock ``tck`` for at least two cycles in
   Run-Test/Idle.
#. Shift 1000 (``MBIST_START``) into the instruction register. Bits go in
   least significant first, so ``tdi`` carries 0, 0, 0, 1.
#. In Shift-DR shift one bit of 1, and pass through Update-DR. The falling
   edge of ``tck`` in Update-DR starts the run, and ``tck`` may stop there.
#. Shift 1001 (``MBIST_STATUS``) into the instruction register (``tdi`` 1,
   0, 0, 1).
#. Capture and shift out the 16-bit status until done is 1. The status
   reaches ``tck`` through a handshake, so it trails the core by a few
   ``tck`` cycles (Moorea-ROB interface, TAP instructions). Each capture
   shows one whole word, so the first one with done set also holds the
   run's pass and fail bits.

For example, a run started from the TAP in which every SRAM passed reads
0x000E: busy 0, done 1, pass 1 and source 1. On ``tdo`` that is 0, 1, 1, 1
followed by twelve 0s.

Running over AHB
~~~~~~~~~~~~~~~~

#. Write 1 to ``COMMAND`` (offset 0x008).
#. Read ``MBIST_STATUS`` (offset 0x00C) until done is 1.

Both registers are in the core domain, so each access costs a few wait
states, and they answer ERROR while the core is in reset.

Status word
~~~~~~~~~~~

The same 16-bit word is read from the TAP and over AHB (in bits 15:0 of the
AHB word). It keeps its value until the next start or core reset, and a core
reset clears it. The AHB word also has bit 16, start ignored, which is 1
once a start request has been refused and clears when a start is taken or
the core is reset. The TAP does not show it, so a tester that starts runs
from the TAP reads it over AHB or checks the status for busy after the
start. The cycle rules are in the Moorea-ROB interface page (MBIST, Start
ignored).

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 0
     - busy
     - a run is in progress
   * - 1
     - done
     - the run has ended
   * - 2
     - pass
     - no SRAM failed; valid with done
   * - 3
     - source
     - 0 for a run started over AHB, 1 for one started from the TAP
   * - 13:4
     - fail
     - one bit per SRAM, as below
   * - 15:14
     - 0
     -

.. list-table::
   :header-rows: 1

   * - status bit
     - SRAM
   * - 4, 5
     - ``u_bank0``, slot 0 and slot 1 micro-op SRAM
   * - 6, 7
     - ``u_bank1``, slot 0 and slot 1
   * - 8, 9
     - ``u_bank2``, slot 0 and slot 1
   * - 10, 11
     - ``u_bank3``, slot 0 and slot 1
   * - 12
     - PC store (``u_pc_store``)
   * - 13
     - exception record store (``u_exception_sram``)

A fail bit means that at least one read of that SRAM returned a word other
than all 0s or all 1s as March C- expects. The engine does not record the
address.

Timed simulation
----------------

``make sdf-write`` writes SDF of both levels' final netlists at SS and FF
from their signed-off parasitics, the top's file covering its four
partitions, and ``make sdf-sim`` runs on it: a pattern shifted through every
chain of each level at SS and FF, with ``clk``, ``hclk`` and ``tck`` in phase
at 10 ns, and the TAP bench with its MBIST runs from the TAP and over AHB at
the functional periods. The cell models are compiled at 1 fs, the SDF's own
precision, and every cell delay, wire delay and timing check of the files
must be applied as written. A negative delay, which the simulator clamps to
0, fails the run. The simulator applies the negative hold of ``SE`` falling
on the scan flops as 0, which widens that window toward the clock edge; no
bench moves ``SE`` near an edge, so no result depends on it (``make
sdf-probe``).

Every bench sets its inputs at time 0 and gives the clocks their first level
one period later (10 ns in shift and capture, 20 ns in the TAP bench), so
that no clock leaves unknown while the data it samples settle. The TAP bench
asserts the resets at 0.3 ns and releases each on a falling edge of the
clock that its synchronizer samples, half a period from the sampling edge and
midway between two ``tck`` edges, and their recovery and removal checks count
like any other. A timing
check violation fails every run, counted from time 0, and in a shift or
capture run it also makes the flop unknown. The one exception is the first
stage of a synchronizer (an instance named ``*_sync.stage1``) in the TAP
bench, whose ``D`` samples another clock; only its setup and hold
violations of ``D`` are listed and not counted. Shift and capture runs are
read by the same rules: a run passes only when the simulator exited with
status 0 and printed one line a cycle, numbered from 0, with a bit for each
chain, and then its end line. These runs show the lockup
latches holding shift hold across the arms at FF with the routed delays,
and that a lockup latch whose clock comes 3 ns late while the next flop's
comes 4.5 ns late lets the data run through a flop (the check's bad input).
What the simulator applied, run by run, is in the timed simulation record.

The capture runs take the top with its partitions on the capture mode's
SDF. A random pattern is loaded at the shift timing, ``scan_en`` falls 5 ns
after the last shift edge, and 10 ns later ``clk`` alone gives a launch and a
capture pulse at the grade's period (cut to the whole picosecond, 1,066 ps
or 937 ps). ``scan_en`` rises 10 ns after the capture pulse and the chains
are unloaded for the longest chain plus 16 cycles, so that the unload also
shows the chains shifting after the capture. ``hclk`` and ``tck`` stay low.
The expected bits come from the same bench run zero-delay, and every bit
unloaded must match them, unknown bits included, with no timing check
violation. A path that misses the capture edge by more than the flop's hold
limit raises no violation, and only the comparison catches it. The unknown
bits come from SRAM read data that the pattern has not written. A run that
changes no flop, or none at the capture edge (compared with a run without
the capture pulse), fails. One random pattern exercises only the paths that
it happens to toggle, so these runs add to static timing and do not replace
it. The check's bad input is made from the layout at hand: the wire into
``D`` of the first flop that takes a new value at the capture edge is given
1.5 periods, and exactly that flop's bit must then differ.

The kit's models check a scan flop's ``D`` and a clock gate's enable
whatever the scan enable selects; the copies that these runs compile check
them only while the scan enable is low, since in shift ``D`` is not
sampled. For the same reason the flop's unconditional ``SI`` checks act only
while the scan enable is high. Its ``SI`` checks under a condition on ``D``
need that condition at both events and may miss an ``SI`` change followed by
a change of ``D``, so the unconditional pair stays, with the SDF's
unconditional limits. Negative limits act, and the simulator does not say how it treats
the checks whose shifted limits cannot all be met, so a check with a
negative limit may pass a change that its limit alone would flag.
