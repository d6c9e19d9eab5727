Moorea-ROB interface
====================

This page gives everything that can be seen at the ports and registers of
``moorea_rob`` and of its partition ``rob_bank``: signals, word formats,
cycle timing, registers and the outcome wherever two requests can meet on one
resource. Sizes come from ``rob_pkg``. ``DEPTH`` is the ring depth (128 as
built), and group numbers run from 0 to ``DEPTH - 1`` and wrap. All times are
in cycles of ``clk`` unless a port belongs to ``hclk`` or ``tck``.

Conventions
-----------

Every output leaves its level from a register, so it changes right after an
edge, and no input reaches an output in the same cycle. A change at an input
takes effect at the next rising edge of its clock. Most inputs go straight
into a register where they enter, and those that pass through logic first
are listed in Logic ahead of the input registers, with the budget that
covers that logic. A valid/ready transfer takes place on a rising edge of
``clk`` where both are 1. Ready never depends on valid in the same cycle.
Cycle 0 in the examples below is the cycle in which a value is present at a
port.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``clk``
     - in
     - core clock, 937.5 MHz (1.0667 ns), or 1,066.7 MHz (0.9375 ns) in the faster speed grade
   * - ``rst_n``
     - in
     - core reset, active low, asynchronous to ``clk``; ``clk`` must run while it is low
   * - ``hclk``
     - in
     - AHB clock, 400 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - AHB reset, active low, released in step with ``hclk``; ``hclk`` must run while it is low
   * - ``tck``
     - in
     - TAP clock, up to 50 MHz, may stop
   * - ``trst_n``
     - in
     - TAP reset, active low, acts without ``tck``

``rst_n`` passes through a two-stage synchronizer in ``clk``, whose output
is a synchronous reset. The synchronizer asserts its output as soon as
``rst_n`` falls and releases it two edges after ``rst_n`` rises. The core is
therefore in reset from the fall of ``rst_n`` until two ``clk`` edges after
it rises, and the first cycle out of reset is the third cycle after ``rst_n``
rises. ``hresetn`` is the synchronous reset of the AHB slave's ``hclk``
registers. The slave is in reset from the first ``hclk`` edge that samples
``hresetn`` low, and an address phase at the first edge that samples it high
is served. While ``test_mode`` is 1 the core reset, the AHB reset and
``trst_n`` are held inactive.
``rst_n`` and ``hresetn`` must each stay low for at least 8 ``clk`` cycles and
4 ``hclk`` cycles, so that the other domain sees every reset. The first group
drawn after a core reset is group 0.

A reset of one domain leaves the others running:

.. list-table::
   :header-rows: 1

   * - reset
     - what it does
     - what the other domains see
   * - ``rst_n``
     - empties the ring, clears every flag in the partitions, stops a walk or
       an MBIST run (result bits and the start-ignored flag go to 0), clears
       the counters
     - ``dispatch_ready`` and every ``dispatch_cN_ready`` are 0; writebacks
       are ignored; the AHB slave answers ERROR to the core addresses; the
       TAP reads MBIST status as 0
   * - ``hresetn``
     - resets the AHB slave and ``CONTROL``; an access in progress is dropped
     - a request of the AHB slave in flight to the core is dropped on both ends
   * - ``trst_n``
     - puts the TAP in Test-Logic-Reset with IDCODE selected
     - an MBIST start request from the TAP in flight is dropped on both ends

Both ends of each handshake between two domains are reset when either
domain is reset. The TAP end of the MBIST start request is reset
asynchronously by ``trst_n`` or by ``rst_n``, and leaves reset only on a
``tck`` edge. A core reset with ``tck`` stopped therefore cannot leave a
start request pending.

Top ports
---------

Dispatch (sequence ring)
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``dispatch_ready``
     - out
     - 1
     - a group can be drawn in this cycle
   * - ``dispatch_group``
     - out
     - 7
     - the group number drawn by a transfer in this cycle
   * - ``dispatch_valid``
     - in
     - 1
     - draw a group
   * - ``dispatch_mask``
     - in
     - 4
     - clusters that will receive micro-ops of the group; never 0
   * - ``dispatch_pc``
     - in
     - 48
     - PC of the group

A transfer draws ``dispatch_group``; the next cycle shows the following
group number (plus one, modulo ``DEPTH``). An MBIST run leaves
``dispatch_group`` as it was. One group can be drawn in every
cycle. ``dispatch_ready`` is 0 while the ring holds ``DEPTH`` groups, in
reset, during a flush and for ``FLUSH_HOLDOFF`` (16) cycles after its walk,
and from an MBIST start until its end. A group drawn in the cycle in which a
flush is decided is part of the ring and is walked.

Micro-op writes, one set per cluster N = 0 to 3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``dispatch_cN_valid``
     - in
     - 1
     - write the micro-ops of one group
   * - ``dispatch_cN_ready``
     - out
     - 1
     - the partition accepts a write; 0 in reset and during MBIST only
   * - ``dispatch_cN_group``
     - in
     - 7
     - group number, drawn earlier from ``dispatch_group``
   * - ``dispatch_cN_uop_valid``
     - in
     - 2
     - slot 0 and slot 1 hold a micro-op; at least one is 1
   * - ``dispatch_cN_uop0``, ``dispatch_cN_uop1``
     - in
     - 64 each
     - the micro-ops of slot 0 and slot 1

Each cluster in a group's mask receives exactly one write for it, after the
group is drawn. A cluster outside the mask receives none. Writes to one
cluster may arrive in any group order and at any later time, also after a
flush of that group: every write of a drawn group must still be delivered,
and partitions accept writes during a flush walk. Writes and writebacks of
groups drawn before a core reset must not be presented after it.

Micro-op word:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 7:0
     - previous physical register, freed when the group retires
   * - 15:8
     - new physical register, freed when the group is flushed
   * - 20:16
     - architectural destination
   * - 21
     - has a destination; with 0 nothing is freed for this micro-op
   * - 31:22
     - flags, stored and not interpreted
   * - 63:32
     - type and operand information, stored and not interpreted

Writeback, four ports per cluster: ``writeback_cN_pP`` (N, P = 0 to 3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each port is a 64-bit input:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63
     - valid
   * - 62:56
     - group
   * - 55
     - slot
   * - 54
     - exception
   * - 53:48
     - cause
   * - 47:0
     - faulting address

A writeback marks its slot complete, and with the exception bit also marks
the exception. It takes effect only if the slot has been written and the
group has not retired or been flushed; otherwise it is ignored. A
writeback presented while the flush window is open (see Flush) is ignored.
A writeback must come at least one cycle after the cycle in which the micro-op
write of its group was transferred to that cluster.
Two writebacks to one slot in one cycle are both taken, and the completion is
set once. Of two exception records of one slot, the one presented first is kept
(in one cycle, the lower port's). A writeback to a slot already complete sets nothing new, except that
an exception on it is still recorded. If that group is the oldest, it may
retire or flush, depending on whether the exception arrives before the retire
decision; the order is free.

Free list and retire
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``freelist_cN_valid``
     - out
     - 2
     - slot 0 and slot 1 registers are freed in this cycle
   * - ``freelist_cN_preg0``, ``freelist_cN_preg1``
     - out
     - 8 each
     - the freed physical registers
   * - ``freelist_retire_valid``
     - out
     - 1
     - a group retired
   * - ``freelist_retire_group``
     - out
     - 7
     - the retired group

At retire, each written micro-op with a destination frees its previous
register. During a flush walk, each written micro-op with a destination
frees its new register. Up to eight registers are freed in a cycle. While a
lane's valid bit is 0, its register output keeps the last register freed on
it, so the lanes do not toggle when nothing is freed.

Flush
~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``flush_valid``
     - out
     - 1
     - one-cycle pulse: the group faulted, restart at ``flush_pc``
   * - ``flush_group``
     - out
     - 7
     - the faulting group
   * - ``flush_pc``
     - out
     - 48
     - its PC
   * - ``flush_cluster``, ``flush_slot``
     - out
     - 2, 1
     - the micro-op whose record is reported
   * - ``flush_cause``, ``flush_address``
     - out
     - 6, 48
     - its cause and faulting address

AHB-Lite slave (``hclk``)
~~~~~~~~~~~~~~~~~~~~~~~~~

``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``,
``hburst[2:0]``, ``hprot[3:0]``, ``hwdata[31:0]`` and ``hready`` are inputs;
``hreadyout``, ``hresp`` and ``hrdata[31:0]`` are outputs. Only 32-bit
accesses are served; another ``hsize`` gets an ERROR response. Bursts are
taken as single transfers. ``hprot`` and ``haddr[1:0]`` are ignored. A
register of the core domain adds at most 12 ``hclk`` cycles of wait states.

TAP (``tck``)
~~~~~~~~~~~~~

``tms`` and ``tdi`` are sampled on the rising edge of ``tck``; ``tdo``
changes on the falling edge and is 0 outside Shift-IR and Shift-DR.

Scan
~~~~

``scan_en``, ``test_mode`` and ``scan_in[7:0]`` are inputs, ``scan_out[7:0]``
outputs. In functional use ``scan_en`` and ``test_mode`` are 0.

Partition ports (``rob_bank``)
------------------------------

The partition has the micro-op write, writeback and free-list ports of one
cluster, named as at the top without ``_cN`` (``dispatch_valid``,
``dispatch_ready``, ``dispatch_group``, ``dispatch_uop_valid``,
``dispatch_uop0``, ``dispatch_uop1``, ``writeback_p0`` to ``writeback_p3``,
``freelist_valid``, ``freelist_preg0``, ``freelist_preg1``), the scan ports,
``clk``, and the following ports toward the top.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``core_reset``
     - in
     - 1
     - synchronized core reset, active high, registered again on entry
   * - ``retire_valid``, ``retire_group``
     - in
     - 1, 7
     - the top retired this group
   * - ``window_base``
     - out
     - 7
     - the partition's copy of the retire pointer when the window was taken
   * - ``window_complete``, ``window_exception``
     - out
     - 16, 16
     - bit i describes group ``window_base + i`` (modulo ``DEPTH``)
   * - ``flush_active``
     - in
     - 1
     - the flush window: writebacks are ignored
   * - ``walk_valid``, ``walk_group``, ``walk_member``
     - in
     - 1, 7, 1
     - one step of the flush walk, and whether this cluster is in the group's mask
   * - ``walk_hold``, ``walk_busy``
     - out
     - 1, 1
     - stop sending steps; steps are still queued or in progress
   * - ``exception_valid``
     - out
     - 1
     - a record is offered
   * - ``exception_group``, ``exception_slot``, ``exception_cause``, ``exception_address``, ``exception_id``
     - out
     - 7, 1, 6, 48, 3
     - the record, and an identifier that changes whenever the partition
       holds another record
   * - ``exception_ack_valid``, ``exception_ack_group``, ``exception_ack_slot``, ``exception_ack_id``
     - in
     - 1, 7, 1, 3
     - the top took the record of this group, slot and identifier (stored,
       or dropped because an earlier record of the group is held or the
       group was just retired)
   * - ``mbist_start``
     - in
     - 1
     - one-cycle pulse: run March C- on both SRAMs
   * - ``mbist_done``
     - out
     - 1
     - the run ended; held until the next start or reset
   * - ``mbist_fail``
     - out
     - 2
     - slot 0 and slot 1 SRAM failed; valid with ``mbist_done``

Logic ahead of the input registers
----------------------------------

The inputs below pass through logic before their first register, as found
in the synthesized netlists of both levels (buffers and inverters aside).
Each such path is timed within the budget in the last column, which the
specification gives for the top's ports and the partition's constraints set
for its own.

.. list-table::
   :header-rows: 1
   :widths: 10 26 38 26

   * - level
     - inputs
     - logic before the first register
     - budget
   * - top
     - ``dispatch_valid``
     - the ring's group count, ready and next group number, the write of the
       mask and PC stores, the stall flag that ``STALLS`` counts, and the MBIST
       start check, which needs an empty ring
     - 430 ps input delay of the ``dispatch_`` inputs
   * - top
     - ``hsel``, ``htrans[1]``, ``hready``, ``haddr[11:2]``, ``hwrite``,
       ``hsize``
     - address-phase decode into the slave's state, ``hreadyout``, ``hresp``,
       read data and pending request
     - 1,125 ps of the 2.5 ns ``hclk`` cycle
   * - top
     - ``hwdata[1:0]``
     - the write multiplexer of ``CONTROL[0]`` and of the held command, and
       the read data of a ``CONTROL`` read right after a write
     - 1,125 ps of the 2.5 ns ``hclk`` cycle
   * - top
     - ``hresetn``
     - the ``test_mode`` hold-off into the synchronous reset of the slave's
       ``hclk`` registers
     - 1,125 ps of the 2.5 ns ``hclk`` cycle
   * - top
     - ``tms``, ``tdi``
     - next state of the TAP controller, and the instruction and data shift
       registers
     - 10 ns of the 20 ns ``tck`` cycle
   * - top
     - ``rst_n``, ``trst_n``
     - one gate each into the asynchronous clears: the ``test_mode`` hold-off,
       and for the TAP's start request ``trst_n`` and ``rst_n`` together
     - a maximum delay of one ``clk`` or ``tck`` period, with no hold check
   * - top
     - ``test_mode``
     - forces the core and AHB resets inactive, which reach many registers as
       synchronous resets, and holds the asynchronous clears off
     - held constant by case analysis in all four modes
   * - top
     - ``scan_en``
     - read and write hold-off of the SRAM wrappers, through their clock gate
       enables
     - held constant by case analysis in all four modes
   * - partition
     - ``retire_valid``, ``retire_group``
     - the next pointer copy, ``retire_group`` plus one modulo ``DEPTH``
     - 345 ps input delay
   * - partition
     - ``core_reset``
     - drops ``dispatch_ready`` on the raw reset
     - 345 ps input delay
   * - partition
     - ``dispatch_valid``
     - write valid, taken with ``dispatch_ready`` and the registered reset
     - 645 ps input delay
   * - partition
     - bit 63 (valid) of ``writeback_p0`` to ``writeback_p3``
     - the synchronous reset of the valid register, which is the registered
       ``core_reset``
     - 595 ps input delay
   * - partition
     - ``flush_active``, ``walk_valid``, ``exception_ack_valid``,
       ``mbist_start``
     - the same synchronous reset of their input registers
     - 345 ps input delay
   * - partition
     - ``scan_en``
     - read and write hold-off of the SRAM wrappers, through their clock gate
       enables
     - held constant by case analysis in all four modes

Every other input that is read reaches a register or a clock gate enable
directly. At the top these are ``dispatch_mask`` and ``dispatch_pc``. The
micro-op write and writeback ports of each cluster, and ``scan_in``, pass
through the top to the partitions without logic and are registered there. In
the partition the valid bits of the micro-op write and the writebacks also
enable the clock gates of their data registers, and once scan is stitched
``scan_en`` and ``scan_in`` reach the scan flops directly.

Completion path
---------------

A writeback at a partition port in cycle 0 is registered at edge 1, sets its
flag at edge 2, is sampled into the window at edge 3, moves the top's retire
pointer at edge 4 and the partition's pointer copy at edge 5, within the six
cycles required. A group whose last completion is presented in cycle 0, and
which is then the oldest, shows on ``freelist_retire_valid`` in cycle 4 (the
cycle after edge 4). Its registers appear on ``freelist_cN_*`` in cycle 7,
because the partition registers ``retire_valid`` at edge 5, reads the SRAM at
edge 6 and registers the free list at edge 7.

A partition reports group g complete in its window when its micro-op write
has arrived, every written slot is complete, and, if a slot faulted, the top
has acknowledged the record of its lowest faulting slot. It reports the
exception once that acknowledge has arrived. The top retires its oldest group
when every cluster of the group's mask reports it complete without
exception, and flushes when all report it complete and one reports an
exception.

Flush and walk
--------------

On a flush the top opens the flush window (``flush_active``), stops drawing
groups, reads the PC and the exception record of the faulting group, and
sends ``flush_valid`` with them. The order of ``flush_valid`` against the
walk's free-list outputs is free. The record is the earliest of the group in
cluster order, then slot order. The top then sends one walk step a cycle for
every group from the faulting one to the youngest drawn, unless a partition
holds it. Each partition queues up to ``WALK_QUEUE`` (8) steps and raises
``walk_hold`` while it holds ``WALK_HOLD_LEVEL`` (3) or more. It performs
every step exactly once, in order. For a step with ``walk_member`` set it
waits until the group's micro-op write has arrived, frees the new register
of each written micro-op with a destination, and clears the group's flags.
The walk ends when every step has been sent and all partitions report
``walk_busy`` low. ``FLUSH_HOLDOFF`` cycles later the flush window closes
and ``dispatch_ready`` rises, and the next group drawn is the faulting
group's number.

Writebacks presented at the ports while the flush window is open are
ignored. The clusters must present no writeback of a flushed group after
the flush window has closed. A walk clear and a writeback on the same edge
leave the slot clear. A micro-op write and a retire clear of the same group
on the same edge leave it written (the ring has wrapped onto the entry).

Registers (AHB)
---------------

Addresses are byte offsets on ``haddr[11:0]``. Registers of the core domain
are reached by a handshake into ``clk`` and cost a few wait states; while
the core is in reset, and for address phases up to the second ``hclk`` edge
after it leaves reset, they answer ERROR. Undefined addresses read 0 and
ignore writes, and writes to read-only registers are ignored, all with an
OKAY response. If ``hresetn`` falls during a ``COMMAND`` write, whether the
command took effect is free.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - domain
     - access
     - contents
   * - 0x000
     - ``ID``
     - hclk
     - RO
     - [31:16] 0x524F, [15:8] version 0x02, [7:0] ``DEPTH`` (0 means 256, never
       used), so 0x524F0280 as built
   * - 0x004
     - ``CONTROL``
     - hclk
     - RW
     - [0] counters enabled (reset 1), [31:1] read 0, writes ignored
   * - 0x008
     - ``COMMAND``
     - clk
     - WO
     - [0] start MBIST, [1] clear the counters; reads 0
   * - 0x00C
     - ``MBIST_STATUS``
     - clk
     - RO
     - [0] busy, [1] done, [2] pass, [3] source (0 AHB, 1 TAP), [13:4] fail by
       SRAM, [16] start ignored (see MBIST)
   * - 0x010
     - ``DISPATCHED``
     - clk
     - RO
     - groups drawn
   * - 0x014
     - ``RETIRED``
     - clk
     - RO
     - groups retired
   * - 0x018
     - ``FLUSHES``
     - clk
     - RO
     - flushes
   * - 0x01C
     - ``WALKED``
     - clk
     - RO
     - groups flushed by walks
   * - 0x020
     - ``STALLS``
     - clk
     - RO
     - cycles with ``dispatch_valid`` high and ``dispatch_ready`` low, except
       those of an MBIST run (see Stall count)

Counters are 32 bits, wrap, count only while ``CONTROL[0]`` is 1, and are
cleared by ``rst_n`` and by ``COMMAND[1]``. With ``CONTROL[0]`` at 1, every
event from the second cycle out of core reset is counted. A change of
``CONTROL[0]`` applies to the events from the first to the third ``clk``
cycle that begins after the ``hclk`` edge ending its write; which of them is
free. SRAM numbering for the fail bits:
0 and 1 are partition 0 slot 0 and slot 1, 2 and 3 partition 1, and so on,
8 the PC store and 9 the exception store.

TAP instructions
----------------

The instruction register has 4 bits and captures 0b0001. A new instruction
takes effect on the falling edge of ``tck`` in Update-IR, and a data
register is updated on the falling edge in Update-DR, so ``tck`` may stop
low right after either.

.. list-table::
   :header-rows: 1

   * - code
     - instruction
     - data register
   * - 0b0001
     - ``IDCODE`` (selected in Test-Logic-Reset)
     - 32 bits, 0x24D52001 (version [31:28] 0x2)
   * - 0b1000
     - ``MBIST_START``
     - 1 bit, captures 0; Update-DR with 1 requests an MBIST start
   * - 0b1001
     - ``MBIST_STATUS``
     - 16 bits, captured as ``MBIST_STATUS``
   * - all others
     - ``BYPASS``
     - 1 bit, captures 0

The status reaches ``tck`` through a handshake, and every capture shows the
whole word as it stood in one ``clk`` cycle. A Capture-DR shows a change
from the seventh rising edge of ``tck`` after it, or from the ninth after
``trst_n`` and ``rst_n`` are both high if that is later.

MBIST
-----

A start request, from ``COMMAND[0]`` or ``MBIST_START``, is taken only while
the ring is empty, no flush is in progress and no run is busy; otherwise it
is ignored. Requests from both sources in one ``clk`` cycle start one run,
which the AHB request owns. A run draws ``dispatch_ready`` and every
``dispatch_cN_ready`` low, runs March C- on all ten SRAMs at ``clk`` speed,
then clears the partition flags and sets done, pass and the fail bits.
``MBIST_STATUS`` keeps them until the next start or core reset.

Start ignored
~~~~~~~~~~~~~

Bit 16 of ``MBIST_STATUS`` tells software that a start request was refused.
A request reaches the start logic in one ``clk`` cycle: a ``COMMAND`` write
with bit 0 set gives one such cycle at the ``clk`` end of its handshake, and
an Update-DR of ``MBIST_START`` with 1 gives one after the request has
passed its synchronizer into ``clk``. In that cycle the request is taken or
refused by the rule above. The flag is a ``clk`` register, so a value
decided in cycle c is seen from cycle c + 1:

.. list-table::
   :header-rows: 1

   * - in cycle c
     - flag from cycle c + 1
   * - a start is taken, from either source or both
     - 0
   * - a request from either source or both, and no start is taken
     - 1
   * - core reset
     - 0
   * - none of these
     - unchanged

Requests from both sources in one cycle are taken together, and the flag
then clears. If they are refused together it sets. A request from one
source while a run started by the other in the same cycle is taken does
not count as refused. Two requests in different cycles are two events: the
later one is refused because the first made the run busy, so the flag
reads 1 while that run goes on and after it ends.

The flag is read only over AHB, with busy, done, pass, source and the fail
bits in bits 15:0 and bits 31:17 at 0. The TAP's ``MBIST_STATUS`` register
has 16 bits and does not show the flag, and writes to ``MBIST_STATUS``
change nothing.

Like every ``clk`` register the flag is cleared synchronously by the core
reset. The reset synchronizer asserts the core reset as soon as ``rst_n``
falls, so the flag is 0 from the first rising edge of ``clk`` after the fall
of ``rst_n`` and stays 0 until a request is refused after the reset. The
core registers answer ERROR while the core is in reset (see Registers), so
no read shows the flag before the core leaves reset.
``hresetn`` and ``trst_n`` leave the flag as it is.

An AHB read of a core register takes the register's value at one ``clk``
edge inside the read's wait states, and all 32 bits come from that edge.
A read whose wait states span the edge at which the flag changes therefore
returns either the value before or the value after, together with bits 15:0
of the same edge, and every read that starts after that read's response
returns the new value.

Stall count
~~~~~~~~~~~

``STALLS`` counts the cycles with ``dispatch_valid`` high and
``dispatch_ready`` low, except those in which an MBIST run holds
``dispatch_ready`` low. If a start is taken in cycle t and the run's busy
bit is 1 in cycles t + 1 to e, ``dispatch_ready`` is 0 in cycles t + 1 to
e + 1 because of the run, and exactly these cycles are left out. A cycle
with ``dispatch_valid`` high and ``dispatch_ready`` low before t + 1 or
after e + 1 counts, and so does a cycle in which a refused request arrives.
A start is taken only with the ring empty and no flush in progress, so
``dispatch_ready`` is 1 in cycle t unless a run ended in cycle t - 1 (cycle
t is then that run's e + 1), and with nothing else holding it
``dispatch_ready`` is 1 again in cycle e + 2. A group drawn in cycle t makes
the ring not empty, so a master that keeps ``dispatch_valid`` high across a
start will have it refused.
