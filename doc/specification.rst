Moorea-ROB specification
========================

Moorea-ROB is the reorder buffer of a four-cluster core. Each cluster keeps
its micro-ops and their completion state in a partition next to its
execution units, while a small top in the corner of an L-shaped outline
owns group order, retirement and flush. A dispatch group is one entry of a
sequence ring and holds up to two 64-bit micro-ops in each cluster, so up
to eight in all. At full rate one group is drawn and one group retires in
each cycle. The block is built on ASAP7 and closes timing at SS (0.63 V,
100 C), with hold also closed at FF.

Everything that can be seen at the ports and registers, with word formats
and cycle timing, is given in the Moorea-ROB interface page. This page
explains how the design meets it, and derives the sizes, budgets and
margins that the implementation is held to.

Levels and names
----------------

The design has two levels. The partition is hardened once and placed four
times, and cluster N is served by instance ``u_bankN``.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - sign-off configuration
   * - partition
     - ``rob_bank``
     - ``u_bank0`` to ``u_bank3``
     - ``signoff/rob_bank.toml``
   * - top
     - ``moorea_rob``
     - the design
     - ``signoff/moorea_rob.toml``

The units below are the module boundaries of the RTL. Shared sizes and
field positions live in the package ``rob_pkg``.

.. list-table::
   :header-rows: 1

   * - unit
     - level
     - job
   * - ``rob_bank_status``
     - partition
     - written, completion and exception flags per group and slot
   * - ``rob_bank_window``
     - partition
     - registered 16-group completion and exception window
   * - ``rob_bank_dispatch``
     - partition
     - accepts micro-op writes into the two micro-op SRAMs
   * - ``rob_bank_release``
     - partition
     - reads the micro-op SRAMs at retire and during a walk, drives the free list
   * - ``rob_bank_walk``
     - partition
     - queues the flush walk steps and asks the top to pause
   * - ``rob_bank_exception``
     - partition
     - keeps the partition's oldest exception record and offers it to the top
   * - ``rob_retire``
     - top
     - gathers the four windows, holds the retire pointer, decides retire or flush
   * - ``rob_ring``
     - top
     - group allocation, cluster masks, PC store writes, full and empty
   * - ``rob_flush``
     - top
     - reads the PC and record of the faulting group, drives ``flush_``, runs the walk
   * - ``rob_exception_store``
     - top
     - keeps the earliest record of each group in the exception SRAM
   * - ``rob_ahb``, ``rob_counters``
     - top
     - AHB-Lite slave, register file and event counters
   * - ``rob_tap``
     - top
     - 1149.1 TAP with IDCODE, BYPASS and the MBIST instructions
   * - ``rob_mbist_control``
     - top
     - starts the five MBIST engines, collects the results of ten SRAMs and
       flags a refused start
   * - ``rob_mbist_engine``
     - both
     - March C- on the two SRAMs of its level instance
   * - ``rob_sram_128x64``
     - both
     - SRAM macro wrapper with BIST multiplexers, write hold-off in shift and clock gating
   * - ``rob_sync``, ``rob_reset_sync``, ``rob_clock_gate``
     - both
     - synchronizer, reset synchronizer and ICG wrappers
   * - ``rob_release_sync``
     - top
     - reset synchronizer of the TAP's start request, released on ``tck``

Clocks and modes
----------------

The design has three clocks, ``clk`` for the core, ``hclk`` for the AHB
slave and ``tck`` for the TAP. They are asynchronous to each other, and
their frequencies are given in the interface page. Each crossing goes
through ``rob_sync`` or a handshake built on it, four-phase for the AHB
slave and by toggles for the MBIST status into ``tck``.

Timing is closed in four modes at both levels. The BIST select of each SRAM
wrapper is fixed by case analysis in ``func`` and ``mbist``, so that the two
modes together time both inputs of the BIST multiplexers.

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - ``scan_en``
     - ``test_mode``
     - BIST select
   * - ``func``
     - functional periods
     - 0
     - 0
     - 0
   * - ``shift``
     - all three at 10 ns (100 MHz), in phase
     - 1
     - 1
     - not fixed
   * - ``capture``
     - functional periods
     - 0
     - 1
     - not fixed
   * - ``mbist``
     - functional periods
     - 0
     - 0
     - 1

Speed grades
------------

The block is built in two speed grades from the same RTL, outline, pins,
floorplan slot and port budgets. They differ in the core clock's period,
in the partition output budgets that follow the period, in the SRAM power
that the drop analysis counts, and in the top's power grid. The SDCs take
the period from ``CLK_PERIOD_PS``, which the build and each sign-off mode
set from the grade; ``hclk`` (400 MHz), ``tck`` (50 MHz) and the shift clock
(100 MHz) are the same in both.

.. list-table::
   :header-rows: 1

   * - grade
     - ``clk`` period
     - levels
     - builds and signs off with
   * - 937.5 MHz
     - 1.0667 ns
     - ``rob_bank``, ``moorea_rob``
     - ``make signoff``
   * - 1,066.7 MHz
     - 0.9375 ns, one eighth of the LPDDR5X-8533 data rate
     - ``rob_bank_1066``, ``moorea_rob_1066``
     - ``make signoff GRADE=1066``

The cycle requirements are those of the 937.5 MHz grade: one group drawn
and one retired per cycle, completion to the retire pointer within six
cycles, and the gather and oldest-group decision in one cycle from the far
arm. The bench runs each grade at its own period.

Resets
------

The resets ``rst_n``, ``hresetn`` and ``trst_n`` are active low. ``rst_n``
passes through a two-stage ``rob_reset_sync`` in ``clk``, and the registers
behind it take the synchronized reset as a synchronous reset. We do this
because ASAP7 has no scan flop with an asynchronous reset, and it means that
``clk`` must run while ``rst_n`` is low. The two stages of the synchronizer
are cleared asynchronously by ``rst_n``, so the synchronized reset asserts at
once and only its release waits for two edges. Without that, the registers
would run for two cycles from an unknown state before the first reset
reached them, and a design assertion could fire there. The partitions
register the core reset once more on entry (``core_reset``).

AMBA AHB-Lite releases ``hresetn`` in step with ``hclk``, so the
``hclk`` registers of ``rob_ahb`` take it directly as their synchronous
reset, and ``hclk`` must run while it is low. The slave is in reset from the
first ``hclk`` edge that samples ``hresetn`` low and answers from the first
edge that samples it high, which is where a master may start its first
transfer. ``hresetn`` is timed as an AHB input and reaches ``hclk`` registers
only.

The TAP is the exception because 1149.1 allows ``tck`` to stop. Its state
and instruction registers are reset asynchronously by ``trst_n``. The state
flops and the instruction's shift stage are reset flops with a scan
multiplexer in front, and the instruction's update stage changes on the
falling edge of ``tck``, as ``tdo`` does, and stays out of the chains.
``test_mode`` holds that reset off, and holds the core and AHB resets
inactive as well, so that scan controls every flop in the chains.

A reset of one domain leaves the other two running. What each reset does and
what the other domains see is listed in the interface page. The rule behind
it is that both ends of each handshake between two domains are reset when
either domain is, so no stale request or acknowledge survives a reset on one
side. The AHB handshake into ``clk`` therefore has its ``hclk`` end reset by
``hresetn`` or by the core reset synchronized into ``hclk``, and its ``clk``
end by the core reset or by the AHB reset, which is registered in ``hclk``
and then synchronized into ``clk``.

The TAP's MBIST start request needs one more step, because ``tck`` may be
stopped when the core is reset. The ``tck`` side request flop is reset
asynchronously by ``trst_n`` or ``rst_n`` and leaves reset only on a
``tck`` edge, through the two-stage ``rob_release_sync`` in ``tck``. The
``clk`` side stays idle until that release, so a core reset that arrives
after a TAP start with ``tck`` stopped leaves no request behind.
``rob_release_sync`` is cleared like ``rob_reset_sync``, but its output is
the release itself and is not forced in test mode, so in capture the request
gate and the reset of the status handshake's ``tck`` end follow the scanned
stage.

Sequence ring and size
----------------------

The ring depth is the parameter ``DEPTH``. Any value from 64 to 128 is
accepted and 128 is planned. The SRAMs stay 128 words deep at any depth,
and group arithmetic is modulo ``DEPTH``. ``rob_ring`` keeps the head (the
next group to draw), the count of groups in flight and the four-bit cluster
mask of each group in flops, and writes each group's PC into the PC store.
The ring is full at ``DEPTH`` groups. The count takes a retire off one
cycle after ``retire_valid``, and the full test also takes off the retire
decided in the same cycle, so a full ring draws again in the cycle in which
``freelist_retire_valid`` shows the retire, and one group can be drawn and
one retired in every cycle. The decision comes late in the cycle, as late as
the flush decision, so both outcomes of the full test are prepared from
registers, the draw selects and the decision only gates the result. The
count register itself does not wait for the decision, so the MBIST control
sees the ring empty only from the cycle after the last group's
``retire_valid``, which gives the partitions time to clear that group's
entry before a start reaches them.

The first plan sized the block at 22,000 cells for each partition and
14,000 for the top, about 102,000 in all. The first synthesis counted far
fewer (run record "First synthesis and the ring depth"). ``DEPTH`` sets the
size, but it was already at 128, the top of its range, so it stays there and
the planned size is corrected here instead. Nothing is padded or cut to
reach a size.

.. list-table::
   :header-rows: 1

   * - figure
     - first plan
     - first synthesis
     - planned size now
   * - partition cells
     - 22,000
     - 9,856
     - 10,000
   * - top cells (own logic)
     - 14,000
     - 8,620
     - 8,700
   * - all cells, four partitions and the top
     - 102,000
     - 48,044
     - 48,700
   * - ``DEPTH``
     - 128
     - 128
     - 128

The partition's cells are mostly its 1,950 registers (the four flags of
256 group slots, the write and writeback input registers and the window) and
the logic that sets, clears and selects them. In the top, the exception
store and the ring hold 128-entry tables in flops and make up more than half
of the cells.

Completion pipeline
-------------------

A completion passes five register stages on its way to the retire pointer
in all four partitions. Each stage is set by what fits in one cycle at SS:

1. The writeback port is registered on entry to the partition, because the
   port arrives late in the cycle.
2. The completion (and exception) flag of the slot is set. The decode of
   group and slot from four ports into 256 flags fills this cycle.
3. The window register samples the 16 groups from the partition's pointer
   copy on.
4. The top gathers the four windows against the group's cluster mask and
   registers the new retire pointer. This is the gather loop below, the
   one path of the pipeline that crosses a level boundary and closes in
   the same cycle.
5. Each partition takes ``retire_valid`` and ``retire_group`` into its
   pointer copies, through up to 6 gates that compare and advance the copy
   (interface page, Logic ahead of the input registers).

Five stages leave one cycle of the required six in hand. The cycle numbers
seen at the ports follow from these stages and are listed in the interface
page.

The window is taken from the partition's pointer copy, which trails the
top's pointer. A window sampled at edge k was built from the copy of edge
k-1, which holds the top's pointer of edge k-2. By the time the top uses the
window, at edge k+1, the top may have retired at edges k-1 and k, so it
indexes the window at its pointer minus ``window_base``, which is 0, 1
or 2. Sixteen groups cover that lag with a wide margin.

Retire and the free list
------------------------

A partition keeps three flags per group and slot. The written flag is set by
the micro-op write, the completion flag by a writeback and the exception
flag by a writeback that reports one. All three are cleared when the
partition's pointer copy passes the group, and by the flush walk. We clear
at the pointer rather than at the write because a group drawn into a
drained ring is the oldest one cycle later, and its entry must not still
show the completion of the group that used it ``DEPTH`` groups earlier.

A partition reports a group complete once its micro-op write has arrived and
all its written slots have completed. The top retires the oldest group when
all clusters in its mask report it complete without exception. A cluster
outside the mask is ignored for that group and frees nothing for it.

At retire each written micro-op with a destination frees its previous
physical register, so up to eight registers leave the free-list ports in a
cycle. Each partition reads its micro-op SRAMs at its pointer copy in each
cycle and registers the free-list output one cycle after the copy advances.
The word read is therefore always the oldest group's, written several cycles
earlier. Reading ahead of the copy would fail after a drain, a reset or a
flush, because the word would be read before the new group had written it.

Only written slots can be freed or completed. A skipped cluster or an empty
slot leaves its SRAM word as the previous group or power-up left it, and the
written flag keeps that word from being freed a second time or read as
unknown.

Exceptions and records
----------------------

A writeback with the exception bit set marks the slot faulted and carries a
record (cause and faulting address). A partition holds one record, its
oldest, nearest its pointer copy and then the lowest slot. It offers that
record to the top with a 3-bit identifier that changes at every load of the
held record, and the top's ``rob_exception_store`` acknowledges it with the
group, slot and identifier. Only an acknowledge that names the held record
releases it and counts for the group, so one that comes back after its group
was cleared, or after the record was replaced, changes nothing. The
identifier cannot come round in time: an acknowledge acts at most five edges
after the partition last offered the record, and the held record is loaded at
most once an edge.

The store takes one record a cycle from the four partitions in turn. It
keeps, for each group, the record earliest in the group's order (cluster,
then slot) together with the cluster it came from, and writes it into the
exception SRAM within three cycles. Taking the same record twice does no
harm. A group's entry in the store is cleared when the group is drawn. A
partition stops offering a record at the edge after its group's retire
reaches the port, so the store still sees the retired user's record in the
two cycles after a retire, when a full ring may already have drawn the next
user. A take of a group that the top retired one or two edges before is
therefore acknowledged but not kept.

The completion of a faulting group is withheld until the record of its
lowest faulting slot has been acknowledged. Each group has one recorded
flag for this: an acknowledge of slot 0, or of slot 1 while slot 0 has no
exception, sets it, and a first exception on slot 0 clears it again. So when
the record of slot 1 has already been taken and slot 0 faults later, the
partition offers slot 0's record, and the group stays incomplete until that
one is acknowledged. Without this rule a group could show complete while its
record waited in the partition, and the top would retire it.

Younger records can be dropped because the held group flushes, and the walk
then clears every younger group. A faulting group can still retire only in
one case: it is the group that the top may retire on this very edge (the
group after the last retire on the port), it was complete before, and its
exception reached the window too late for that decision. A candidate of that
group therefore waits one cycle as the standby, while the oldest other record
is held. At the next edge the port shows whether the top retired the group.
If it did, the standby dies with it and the held record stays. If not, the
standby is the oldest record and replaces the held one. A record that has
waited a cycle is past that decision, because its exception was in the window
before the next one.

For example, take groups f, g and h of cluster 0, where g is complete and f
retires on the port in cycle 2. In cycle 0 an exception writeback for g (a
slot already complete) and h's completing writeback with an exception
arrive together. At the edge that ends cycle 2 g is the group after the last
retire, so g's record becomes the standby and h's record is held. The port
shows g's retire in cycle 3, g's record dies, and h's record is acknowledged
and flushes h.

When all clusters in the oldest group's mask report it complete and at
least one reports an exception, the top flushes. By then the store holds the
earliest record of the group, because each faulting cluster has had its
record acknowledged.

Flush and walk
--------------

On a flush the top opens the flush window (``flush_active`` to all
partitions), stops drawing groups, reads the PC store and the exception SRAM
at the faulting group and sends the ``flush_`` pulse. ``flush_`` is
registered in ``rob_flush`` and once more in a register stage placed next to
its pins at the end of the bottom arm.

The top then walks the flushed groups, from the faulting one to the youngest
drawn, sending one step a cycle to all four partitions. A step carries the
group and the partition's mask bit (``walk_member``). For a member step
the partition waits until the group's micro-op write has arrived, reads the
micro-op SRAMs at the group, frees the new physical register of each
written micro-op with a destination and clears the group's flags. Micro-op
writes are accepted during the walk, so a write that the cluster was still
holding back lets the walk go on. Only the drawing of new groups is held
off.

Steps and the hold flag are registered at both levels, so a hold reaches the
top several cycles after later steps have already left. A repeated step
would free registers twice and a skipped one would lose them, so the top
sends each step once and the partition must take all that arrive. Each
partition puts the steps into a queue of
``WALK_QUEUE`` (8) entries, performs each of them once and in order, and
raises ``walk_hold`` while the queue holds ``WALK_HOLD_LEVEL`` (3) or more.
The loop from the queue back to the queue contains five registers:

.. list-table::
   :header-rows: 1

   * - register
     - level
   * - ``walk_hold`` output
     - partition
   * - ``walk_hold`` input
     - top
   * - step output of ``rob_flush``
     - top
   * - step input
     - partition
   * - queue entry
     - partition

One step can be in each register when the queue reaches the threshold, so at
most five more steps arrive after it. A queue that does not drain at all
(its partition waiting for a late micro-op write) then holds at most 3 + 5 =
8 entries, which is ``WALK_QUEUE``, and cannot overflow. Counting one step
for every register is one more than the cycle-exact count, so the bound
still holds if the partition computes its hold flag one cycle later.

The walk ends when all steps have been sent and all partitions report
``walk_busy`` low. The top trusts ``walk_busy`` only from four cycles after
the last step, which is the round trip of a step and the busy flag through
the registered ports. ``FLUSH_HOLDOFF`` cycles later the flush window closes
and drawing resumes at the faulting group's number.

Flush window and writeback rules
--------------------------------

Writebacks keep arriving while a flush runs, because the clusters still
hold results of groups that are being flushed. The rules below keep such a
late writeback from completing the next user of an entry.

Writebacks are ignored while the flush window is open. All groups in the
ring are being flushed at that time, so nothing is lost. ``flush_active``
reaches the partitions over the same registered path as the walk steps, so
the window is open in a partition before its first step arrives.

A writeback only acts on a written slot of a group in flight. A walk clear
and a writeback on the same edge leave the slot clear, because the walk
must win over a result of a flushed group.

A micro-op write and a retire clear on the same edge leave the slot written.
This happens when a full ring reuses the entry of the group that retires,
and the write belongs to the new group.

The clusters must drop their writebacks of flushed groups before the flush
window closes. ``FLUSH_HOLDOFF`` gives them that many cycles after the
walk to do so.

MBIST sequencing
----------------

MBIST runs March C- at ``clk`` speed on both ports of all ten SRAMs, the
write port for the write elements and the read port for the read elements.
It is started from the ``MBIST_START`` instruction of the TAP or from the
``COMMAND`` register over AHB, and its result is readable from both.

``rob_mbist_control`` takes a start only while the ring is empty, no flush
is running and no run is busy, because the March writes replace micro-ops
and leave all words at 0. A start that arrives otherwise is ignored. It
sends one start pulse to five engines, one in each partition and one in the
top, and each engine answers with done and two fail bits. No at-speed BIST
path crosses a level. While a run is busy the dispatch ports are held not
ready, and at the end the partition flags are cleared.

Software that polls ``MBIST_STATUS`` for busy cannot tell a refused start
from one that has not reached the core yet, so ``rob_mbist_control`` keeps a
start-ignored flag. A request that is refused sets it, and a taken start or
the core reset clears it. It is an ordinary ``clk`` register with a
synchronous clear, like the rest of the core. It is read over AHB only, as
bit 16 of ``MBIST_STATUS``, because the TAP's status register keeps its 16
bits. For example, an AHB start written while the ring still holds a group
leaves busy at 0 and sets bit 16, and a start taken after the ring has
drained clears it again. The cycle rules are in the interface page (MBIST,
Start ignored).

``STALLS`` measures how often the ring and the flush hold up rename, and a
test run says nothing about that, so the cycles in which a run holds
``dispatch_ready`` low are left out. Ready stays low for one cycle after
busy falls, so the stall register in ``rob_ring`` takes its term on the D
side from busy and from a copy of busy one cycle late
(``mbist_busy_last``).

An engine takes one address per cycle in each of the six March C- elements.
Where an element reads and then writes a word, both happen on one edge,
because a read of the address being written returns the old word. A run
therefore takes 6 x 128 = 768 cycles, plus a few to start and finish.

The BIST multiplexers sit inside the SRAM read cycle. They are timed in the
``mbist`` mode with the BIST select held at 1 and in ``func`` with it held
at 0.

AHB slave and TAP
-----------------

``rob_ahb`` answers in ``hclk``. ``ID`` and ``CONTROL`` live in ``hclk`` and
answer without wait states. The other registers live in ``clk`` and are
reached through a four-phase handshake, whose request, address, write flag
and data are held stable in ``hclk`` registers while the ``clk`` side does
the access. While the core is in reset those addresses answer ERROR, and a
core reset in the middle of an access ends it with ERROR.

``rob_tap`` is a 16-state 1149.1 controller with a 4-bit instruction
register. ``tdo``, the instruction and the MBIST start request change on the
falling edge of ``tck``, the last two in Update-IR and Update-DR, so a start
stands even if ``tck`` stops right after that edge. ``MBIST_START`` sends the
request into ``clk``. ``MBIST_STATUS`` captures a copy of the status that
``rob_mbist_control`` changes only between transfers. Each transfer toggles a
request into ``tck``, where the copy is loaded once the synchronized toggle
is seen, and toggles an acknowledge back, so a capture never shows a word
that is changing. The version in ``rob_pkg`` is 2, so ``ID`` reads
0x524F0280 at a depth of 128 and the IDCODE is 0x24D52001. The register
map, the instruction codes and the response rules are in the interface
page.

Floorplan
---------

The outline is an L around the rename block. Its bounding box is
224.2 x 219.8 um, and the notch is the top-right quadrant, a quarter of the
box (109.1 x 112.9 um, 25.0%). The die is drawn as the L polygon itself, so
no rows, cells or wires lie in the notch.
The corner quadrant (bottom left) holds the top logic and its two SRAMs. The
bottom arm holds ``u_bank0`` next to the corner and ``u_bank1`` at the far
end, and the left arm holds ``u_bank2`` on the outer side and ``u_bank3`` on
the notch side.

The partition's outline was sized at RTL freeze from its netlist and SRAMs
at 52% utilization. The floorplan script counted each flop at the area of
its scan cell, which gave about 1,640 um2 of standard cells, and the two
SRAMs of 8.36 x 33.6 um take 562 um2. At 52% that needed about 4,235 um2,
and with a 1:2 aspect the partition is 46.55 x 90.99 um. (The first plan's
22,000 cells at 0.145 um2 a cell gave 60 x 120 um.) The outline is frozen
at that size. The partition has since taken the kit's thin cells, so its
netlist fills about 48% of the core as floorplanned, and the clock tree,
port buffers and repair bring it to about 53% routed (partition area
record). Each arm holds its two
partitions side by side with a 6.2 um channel between them, a channel of
about 10 um along their pin edge, which lies under the notch edge in the
bottom arm and above the corner in the left arm, and 6 um of rows between
the outer edge and the die edge for the writeback port buffers. Channels
are at most 12 um wide.

The corner is as large as an arm, because a notch of a quarter forces that.
The top's cells fill only about 12% of the corner's rows beside the SRAMs,
so the corner has room for the gather logic, the flush and port registers
and the channels' buffers.

Partition pins
~~~~~~~~~~~~~~

The partition has one pin plan. Its top edge carries the dispatch and
free-list pins along its length, and the top interface (window, retire
pointer, flush window, walk, exception records, BIST, scan, reset and clock)
at its left end. Its bottom edge carries the writeback pins.

.. list-table::
   :header-rows: 1

   * - group
     - pins
     - edge
   * - micro-op write
     - 139
     - top, along its length
   * - free list
     - 18
     - top, along its length
   * - top interface
     - 161
     - top, left end
   * - writeback
     - 256
     - bottom

The partition has 574 pins. We place the pins of a horizontal edge on M5,
which has about 970 tracks on the 46.55 um edge at its 48 nm pitch. The top
edge's 318 pins use about one track in three and the writeback pins one in
four, which leaves room for the router.

Orientation
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - instance
     - place
     - orientation
     - top interface lands
   * - ``u_bank0``
     - bottom arm, next to the corner
     - R0
     - at the inner corner
   * - ``u_bank1``
     - bottom arm, far end
     - R0
     - about 72 um along the notch edge
   * - ``u_bank2``
     - left arm, outer side
     - R180
     - about 72 um from the inner corner
   * - ``u_bank3``
     - left arm, notch side
     - R180
     - at the inner corner

R180 is used for the left arm because it turns the partition's top edge to
face the corner and moves the left end of that edge to the right, so the top
interface of both left-arm partitions lands toward the inner corner. MX
would flip the edge but leave ``u_bank2``'s top interface at the outer end,
about 140 um from ``rob_retire``. With R0 and R180 the writeback edge of
all four partitions is on the outer edge of the L.

``rob_retire`` sits at the inner corner of the corner quadrant, where the
four top-interface groups meet. ``u_bank1`` reaches it along the channel
under the notch edge and ``u_bank2`` along the band above the corner, each
over about 85 um of route, and these are the longest wires of the gather
loop.

Top pins
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ports
     - edge
   * - ``dispatch_cN_``, ``freelist_cN_``
     - inner (notch) edges, next to cluster N's partition
   * - ``dispatch_`` ring ports, ``freelist_retire_``
     - inner edges, near the inner corner
   * - ``writeback_cN_``
     - cluster N's partition's outer edge
   * - ``flush_``
     - end of the bottom arm
   * - ``clk``, ``rst_n``
     - the inner corner
   * - AHB, TAP, scan, ``test_mode``, ``hclk``, ``hresetn``
     - outer corner

The pins of clusters 2 and 3 are on the notch's vertical edge close to the
inner corner, and their routes reach the partitions' edges through the upper
band of the corner. The AHB, TAP and scan logic is placed near its pins at
the outer corner. The top has about 1,950 ports.

Gather-loop budget
~~~~~~~~~~~~~~~~~~

The gather loop runs from the window registers of the far partitions,
around the corner, to the retire pointer register. It must close in one
cycle at SS. The budget below uses RVT scan flops, 5% OCV on the data path
and on the clock branches past the trunk, and the buffered wire rate of
about 1.24 ps/um.

.. list-table::
   :header-rows: 1

   * - item
     - ps at 937.5 MHz
     - ps at 1,066.7 MHz
   * - period
     - 1,067
     - 938
   * - setup uncertainty
     - 32
     - 32
   * - 5% OCV on about 1 ns of data path
     - 50
     - 45
   * - 5% OCV on the clock branches past the trunk (about 600 ps)
     - 30
     - 30
   * - window register clock-to-output and pointer register setup
     - 145
     - 145
   * - 85 um of buffered wire from ``u_bank1`` or ``u_bank2``
     - 105
     - 105
   * - left for the window select, mask and decision
     - 705
     - 581

To keep the logic inside 705 ps (581 ps at 1,066.7 MHz), ``rob_retire`` holds the masks of the
oldest group and the next one in registers. The loop then has only the
window select (the pointer minus ``window_base``, then a 16-to-1 select), the
AND with the mask across four clusters and the retire or flush decision.

Clocking
--------

``clk`` enters at the inner corner, which is the trunk point of the tree.
The four partition clock pins, at the left end of each partition's top
edge, lie within about 85 um of it. The short trunk keeps the clock OCV and
the spread between the levels small. Each partition drives its tree from a
BUFx8 at its clock pin, so the pin loads the top's tree with about 1.2 fF
and the route to the partition's root stays inside the partition's timing
view.

The top's tree does not balance the partitions' registers against its own.
It clocks them a stated offset ahead of the top's reference register, the
clock schedule, which is 20 ps at FF (``clock_schedule`` in the partition
SDC). The offset is there for the feed-through inputs, the dispatch and
writeback ports that pass through the top to the partitions without a
register. Each leaves its top port at the reference register's clock, with
the top's minimum input delay of 0, and reaches its partition pin through
one port buffer a few ps later. The partition is signed off with these
inputs arriving no earlier than its mean register clock (a hold budget of
0), and the top repairs its hold checks to 10 ps above what they ask. The
terms of one such input at FF are as follows, with the figures of the
1,066.7 MHz top before the schedule (layout K):

.. list-table::
   :header-rows: 1

   * - term
     - figure at FF
     - where it is counted
   * - reference register's clock at the top, R
     - about 160 ps after the clock port
     - the top's port budgets
   * - minimum input delay at the top port
     - 0
     - the top's SDC
   * - port buffer and wire to the partition pin, d
     - 0 to 10 ps after R, in the top's count of the pin's budget
     - the top's layout
   * - top's branch to the partition clock pin
     - 34 to 45 ps
     - the top's tree
   * - partition's tree behind the pin, mean register arrival M
     - 105 to 117 ps after the pin (134 to 139 ps with the BUFx8 at the pin)
     - the partition's timing view, at the pin's transition
   * - hold budget
     - 0 after M
     - the partition SDC's ``hold_budgets``
   * - hold uncertainty, 10 ps
     - inside the partition's own hold checks from the budget
     - the partition's sign-off; at the top the check asks for M plus the
       budget and no more
   * - repair margin, 10 ps at each level
     - on the partition's own paths, and at the top over M plus the budget
     - each level's hold repair

The top's repair therefore asks R + d >= M + 10. With the schedule the
registers lie X ahead, M = R - X, and the condition becomes X + d >= 10.
A balanced tree (X near 0) leaves it to buffers at almost every one of the
1,584 feed-through pins, and how many depends on where two balanced trees
happen to land, which moved by 8 to 10 ps between builds of the same RTL.
With X = 20 ps the condition holds at d = 0 with 10 ps to spare, so a tree
that lands 8 ps off the schedule still needs no buffers there.

The targets are at most 300 hold cells at partition pins and 1,200 in all
on the nominal layouts, and at most 300 cells added on partition-pin paths
when the schedule is moved 8 ps either way. The top's repair keeps its
10 ps margin and the partition's budgets take no margin of their own
(``BANK_HOLD_BUDGET_MARGIN`` 0), so the targets cannot be met by lowering
either, and flat timing's hold contract must keep its 5 ps at every group in
the moved runs as well.

``make hold-buffers`` counts in two ways. First, every cell that the layout
added after synthesis on a path through a partition pin, whatever its name
or kind, and each such cell inside the partition four times, once for each
instance. That count also takes the port buffers and the design-rule and
setup repairs' buffers, which every layout has at any schedule: on layout P
it is 8,318.
A moved schedule
is judged by what it adds to that count over the nominal layout, since both
start from the same placement. Second, the hold cells: every cell added by
the top's layout from the clock tree on, whatever its name, but for those
that the design-rule and setup repairs name as theirs (``load_slew``,
``wire``, ``max_length``, ``rebuffer``, ``remap``, ``split``, ``clone``),
and any delay cell under any name. A hold cell renamed to anything else
still counts, which the check's self-test shows. The partition's own hold
cells on its port paths serve its sign-off at every schedule and are in
the first count.

With the schedule moved 8 ps later and 8 ps earlier, the moves added
110 and 1,469 cells on partition-pin paths on the placement of layout N
(release 2.0), and -56 and 64 on layout O's; they were not repeated on P
and Q. The move 8 ps earlier at 937.5 MHz misses the
300 after three attempts and is listed in the sign-off's open items: the
feed-through inputs take hold cells once a partition lies less than about
10 ps ahead, because their path from the top port adds almost nothing
beyond the port buffer, and the four partitions land 5 ps apart.

The schedule costs the other directions the offset. At the top, the paths
from top ports and top registers into the partitions lose it in setup, and
the outputs that leave the partitions for top registers and for top ports
with a minimum output delay of 0 lose it in hold. The partition's maximum
budgets carry the setup side, as Maximum budgets below derives.

The built trees hold the schedule only to a few ps, and they give more at
SS, where setup is timed, because the clock path to the top's registers,
through the delay buffers, slows down somewhat more from FF to SS than the
path to the partitions' registers does. Flat timing prints each partition's
offset at both corners (``FLAT <mode> schedule``), the top reference
register's midway clock arrival less the mean midway arrival at the
partition's registers. In flat timing of layouts L and M at ``bdbf993`` it
reads as follows:

.. list-table::
   :header-rows: 1

   * - partition
     - L (937.5 MHz), FF
     - L, SS
     - M (1,066.7 MHz), FF
     - M, SS
   * - ``u_bank0``
     - 20.6 ps
     - 24.2 ps
     - 25.2 ps
     - 26.6 ps
   * - ``u_bank1``
     - 17.3 ps
     - 20.8 ps
     - 21.6 ps
     - 22.7 ps
   * - ``u_bank2``
     - 16.6 ps
     - 20.0 ps
     - 21.6 ps
     - 22.7 ps
   * - ``u_bank3``
     - 20.3 ps
     - 23.9 ps
     - 25.0 ps
     - 26.3 ps

The offset grows by 3.4 to 3.6 ps from FF to SS on L and by 1.1 to 1.4 ps
on M, and the four partitions of one top lie up to 4 ps apart. Over both
layouts, flat timing and the top's final stage report put the partitions
19.8 to 26.6 ps ahead at SS.

The top's clock-tree stage keeps the schedule. After the tree is built it
measures the offset of each partition, the reference register's midway
arrival less the clock pin's midway arrival and the mean register arrival
behind it, which the partition's view session writes for each pin
transition. It then puts delay buffers in front of the top's branches of
the tree, and of the ``hclk`` and ``tck`` trees, which run in phase with
``clk`` in shift. Each step tries BUFx2, x3 and x4 in SLVT, LVT and RVT,
whose delays grow from FF to SS by different factors, and takes the one
from which the best further steps end with the FF mean within 3 ps of the
schedule and every partition's SS offset between the partition's SS terms
with 4 ps to spare (Maximum budgets). The stage stops when no step brings
both nearer. On layouts P and Q the SS window binds first, since the
offsets grow by about 20 ps from FF to SS on these builds, and the FF mean
lands at 18.9 ps (P, 14.5 to 22.7 ps) and 15.5 ps (Q, 11.6 to 19.5 ps), by
flat timing. Q misses the 20 ps schedule by more than 3 ps, and it is
listed in the sign-off's open items; the feed-through inputs' hold still
holds, and the top keeps 73 and 94 hold cells at all partition pins. The tree
builder itself cannot be held to an offset: it balances the pins against
the view's clock-tree delay only within its skew limit, and landed the
partitions anywhere from 45 ps behind to 8 ps ahead at FF from one build
to the next.

The reference register is the register nearest the mean arrival at both
corners, which the top's SDC also takes for every port budget. The stage's
SDC takes it again in a session of its own, as the final stage does, and
where the SDC's helper would take an SRAM's clock pin, the register nearest
the mean by the same rule.

Inside a partition the tree is built of BUFx8 and BUFx12f, with 24
registers a leaf within 12 um. The clock gates of the two SRAMs hang one
level above the leaves, so that the SRAM clocks, which pass the gate and a
buffer after it, arrive with the registers that write them, against the
SRAM's 50 ps hold.

Port budgets count from the mean clock arrival at the registers, not from
the clock port. The registers whose skew matters are those at the partition
boundary, the window registers and the pointer copies, because the gather
loop and the pointer fan-out run between them. ``hclk`` and ``tck`` enter at
the outer corner and feed only the logic placed there.

Maximum budgets
~~~~~~~~~~~~~~~

The partition's maximum budgets are timed at SS, and the schedule's target
is set at FF, where hold is at stake. One number cannot serve both. An input
path into a partition loses that partition's SS offset, so the input
budgets must count the greatest offset, while an output path gains it, so
the output budgets may count only the least. The partition is also signed
off before the top's tree exists, so its budgets cannot follow the offsets
of the tree that will be built. The partition SDC therefore keeps
``clock_schedule`` as the tree's FF target alone and states the SS terms of
the maximum budgets apart from it:

.. list-table::
   :header-rows: 1

   * - term
     - SDC name
     - value
     - derivation
     - applied to
   * - FF target of the top's tree
     - ``clock_schedule``
     - 20 ps
     - the feed-through inputs' hold at FF, as above
     - the top's clock-tree stage only
   * - SS input term
     - ``schedule_input_ss``
     - 45 ps
     - the greatest SS offset of L and M (26.6 ps) plus 18 ps, rounded up
     - every at-speed maximum input delay, added
   * - SS output term
     - ``schedule_output_ss``
     - 9 ps
     - the least SS offset of L and M (19.8 ps) less 10 ps, rounded down
     - every at-speed maximum output delay but the exception record's,
       taken off
   * - offer term
     - ``schedule_offer_ss``
     - -40 ps
     - the greatest lead of the record's offer registers over the
       partitions at SS on the first builds of N and O (34.4 ps), plus 4 ps,
       rounded outward
     - the maximum output delays of the exception record, taken off, so
       they rise by 40 ps

The 18 ps and 10 ps are stated allowances beyond what L and M measured.
At one FF schedule the SS offsets moved by 8 ps and more from one build to
the next, and a first build of N read 37.1 ps, since the reference register is the top register nearest the mean at
both corners and changes with the tree, and the partitions' trees grow from
FF to SS by more than the top's. The top's clock-tree stage therefore keeps
every partition's SS offset between the two terms with 4 ps to spare, besides
the FF mean, and flat timing checks the terms on every layout and fails where
a partition's measured SS offset lies above the input term or below the
output term. On
layout P the SS offsets read 34.4 to 42.9 ps, and on layout Q 30.9 to
39.1 ps (flat timing).

The exception record goes only to the exception store's offer registers
(``u_exception_store.offer_*``), over a few um of wire. Behind the
schedule's delay buffers these registers would lose the offset in hold, and
with the schedule moved on layout L the record's outputs needed hold
buffers once the partitions lay more than about 28 ps ahead (run record
"Clock schedule at the partition boundary"). The top's clock-tree stage
therefore counts them with the partitions and leaves them on the
partitions' side of the tree, ahead of the delay buffers, and aligns them
with the partitions' mean register arrival at FF within 3 ps by delay
buffers of their own, so that the record's hold does not follow the
schedule. The stage report prints the
partitions' offset ahead of these registers at each corner, which reads
-6.5 ps at least on P and -5.1 ps on Q at SS (flat timing), so the
offer registers lie up to 6.5 ps ahead of the partitions there.

The minimum budgets count no schedule term. The partition SDC's hold
budgets (``hold_budgets``) count from the partition's own mean register
clock, and the schedule is what lets the top's arrivals meet them with the
feed-through budget at 0. Had the schedule been counted in them at FF, the
feed-through budget would rise from 0 to 20 ps, and nearly all 1,584
feed-through pins would need hold buffers at the top, which is the very
case that the schedule removes.

Flat timing times every path through the partition pins at SS and prints
the least slack of each input and output group of the partition SDC
(``FLAT <mode> setup_inputs`` and ``setup_outputs``). The functional,
capture and MBIST modes give the same figures. On layouts P and Q the
groups keep the following:

.. list-table::
   :header-rows: 1

   * - group
     - least SS setup slack, P (937.5 MHz)
     - least SS setup slack, Q (1,066.7 MHz)
   * - dispatch in
     - 130.7 ps
     - 60.6 ps
   * - writeback in
     - 71.0 ps
     - 34.0 ps
   * - retire, walk and the other top inputs
     - 85.5 ps
     - 64.5 ps
   * - scan in (at speed)
     - 74.5 ps
     - 63.0 ps
   * - ``dispatch_ready``, free list out
     - 99.2 ps
     - 66.6 ps
   * - window out
     - 219.4 ps
     - 68.2 ps
   * - walk, MBIST out
     - 570.5 ps
     - 383.4 ps
   * - exception out
     - 536.1 ps
     - 370.5 ps
   * - scan out (at speed)
     - 74.5 ps
     - 63.0 ps

Partition port budgets
----------------------

Each partition port gets an input or output delay that splits the cycle
between the levels. The figures below are the partition's constraints.
The wire rate is 1.24 ps/um, taken from the gather-loop table (105 ps for
85 um). For ports that pass through the top without a register, the
partition's budget is the top's budget from Targets plus the top-level route between the
top pin and the partition pin, at the buffered wire rate above. For ports
between the partition and a top unit, the split follows from who registers
the signal and from the route between the unit and the partition pin.
Budgets that follow the period are given at 937.5 MHz, with the 1,066.7 MHz
figure in brackets, and are rounded to the ps. The top launches the
partition's inputs and captures its outputs after the partition's
registers by the SS offset, so every at-speed maximum input budget adds the
SS input term (45 ps), and every maximum output budget takes off the SS
output term (9 ps), or the offer term (-40 ps) for the exception record
(Clocking, Maximum budgets).

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - budget
     - method
   * - dispatch in
     - input
     - 645 ps
     - top budget 430 ps plus up to 130 um from the notch pins to ``u_bank2``'s far pins, plus the SS input term
   * - ``dispatch_ready``, free list out
     - output
     - 591 ps
     - top budget 430 ps plus the same route, less the SS output term
   * - writeback in
     - input
     - 595 ps
     - top budget 530 ps plus the 6 um gap to the die edge and the top's port buffer, plus the SS input term
   * - window out
     - output
     - 906 ps (777 ps)
     - the partition keeps 120 ps from clock to pin: the period less 32 and 120, less the SS output term
   * - retire, walk, flush window, acknowledge, MBIST start, core reset in
     - input
     - 345 ps
     - top register clock-to-output plus up to 85 um of route and the fan-out to four partitions, plus the SS input term
   * - walk, MBIST out
     - output
     - 726 ps (597 ps)
     - the partition keeps 300 ps for a registered output: the period less 32 and 300, less the SS output term
   * - exception out
     - output
     - 775 ps (646 ps)
     - the same, less the offer term
   * - scan in, shift
     - input
     - 5,500 ps
     - the previous segment's lockup latch opens on the falling edge
   * - scan out, shift
     - output
     - 4,000 ps
     - leaves the next level its hop
   * - other ports, shift
     - both
     - 5,000 ps
     - half the 10 ns shift cycle
   * - scan ports outside shift
     - both
     - 345 ps in, 192 ps out (128 ps)
     - the lockup latch opens on the falling edge: the period less 32, half the period and 300, with the SS terms

The minimum input delays, which set the partition's hold repair, are
derived from the shortest arrival at each partition pin that flat timing
of both levels gives at FF with the early derate, counted from the mean
clock arrival at that partition's registers. Flat timing prints it for
each group (``FLAT func inputs``). An input that a top register launches
arrives after the top's clock, that register's clock-to-output and its
wire, and the top's registers are clocked after the partitions' (by
about 10 ps on layout F, by the 20 ps clock schedule since release 1.4),
so these groups arrive 50 ps or more after the partition's clock. A feed-through input keeps the top's own minimum of 0
at the top port, and the top's port buffer and wire add only a few ps to
it. Each budget is the shortest arrival of its group over three layouts
of both levels, less at least 10 ps, because the top's placement moves
these arrivals by up to 30 ps from one layout to the next. The three are
layout F and the two layouts built while the budgets were derived
(partition utilization record).

.. list-table::
   :header-rows: 1

   * - inputs
     - driven by
     - shortest arrival at FF, three layouts
     - minimum input delay
   * - dispatch
     - the top's input ports, through the top's port buffers
     - 2.8, 2.1 and 2.6 ps
     - 0
   * - writeback
     - the top's input ports, through the top's port buffers
     - 0.1, -1.4 and -3.0 ps
     - 0
   * - ``exception_ack_*``
     - the exception store's acknowledge register
     - 48.2, 53.3 and 51.1 ps
     - 40 ps
   * - ``retire_group``, ``walk_group``, ``walk_member``
     - the retire and flush registers
     - 69.6, 59.4 and 52.0 ps
     - 40 ps
   * - ``retire_valid``, ``walk_valid``, ``flush_active``, ``mbist_start``
     - the retire, flush and MBIST control registers
     - 82.8, 100.8 and 73.6 ps
     - 60 ps
   * - ``core_reset``
     - the core reset synchronizer
     - 138.9, 152.8 and 154.4 ps
     - 120 ps
   * - ``scan_in``
     - the top segment's lockup latch, open while the clock is low
     - 561.7, 565.3 and 572.6 ps at speed, over 5,000 ps in shift
     - 300 ps, its maximum outside shift
   * - ``scan_en``, ``test_mode``
     - the top's input ports, held by case analysis in every mode
     - not timed
     - 0

The budgets are a contract that both levels keep, and the partition SDC
lists them by group (``hold_budgets``), so that one list serves all three
uses. The partition is signed off with them as its minimum input delays.
The partition's timing view asks at each pin only for what the partition's
own paths need, which can be less than the budget, so the top's hold repair
alone would not keep the budget: on layout E the acknowledge and strobe
groups arrived 3.6 and 2.9 ps early. The top's clock-tree stage therefore
gives each partition pin of a group a minimum delay on top of the view's
hold check, one for each edge, so that the check asks for the budget after
the partition's mean register clock at FF, and the top's repair, with its
own 10 ps hold margin, meets it. The partition's timing-view session writes
that mean, without a port driver, at each clock-pin transition of the
view's tables, and the stage takes it at the transition that the pin has at
the top and counts from the midway clock arrival at the pin, as flat timing
does; the two then agree within 2 ps at every group
(``runs/2026-12-21_feedthrough_hold.rst``). Inputs launched on the falling edge (``scan_in``,
from lockup latches) are left out there, because a minimum delay counts
from the launching edge. The four ``test_mode`` pins are the only partition
pins expected without a hold check, since the partition reads no
``test_mode`` (the top holds ``core_reset`` off in test mode). Any other pin
of a group without a check stops the stage, because it would go without its
minimum delay. Flat timing then prints each group's shortest arrival
against its budget in every mode, with the budget read from the same list,
and fails where one lies below (``scripts/hold_contract.py``).

Flat timing counts the top's port budgets as the top's own sign-off does:
from the register nearest the mean clock arrival over the top's registers
alone. Sign-off picks that register at each corner in a session of its own,
and flat timing one for both corners; on layout F it arrived within 0.1 ps
of sign-off's SS and FF references at their corners (read in the router's
session without the OCV derates). With the partitions' registers in the
mean, which flat timing also reads, the reference moved: on layout E the feed-through inputs then read
5.3 ps later (0.7 against -4.6 ps at ``u_bank1``) and the flush and free-list
outputs 17.1 ps better (145.3 against 128.2 ps) than the top's sign-off
counts them.

The partition repairs hold to 10 ps above the 10 ps hold uncertainty.
Routing took 2.5 ps of hold from the global route's estimate with a 15 ps
margin and 0.8 ps with 10 ps, and flat timing read the worst hold path
inside each partition 1.2 ps better than the partition alone, so 10 ps
leaves room for both. A 5 ps margin left flat hold at 0.8 ps and saved
only 0.2 points of utilization, so it was not taken.

Verification
------------

A Python reference model implements the interface page at transaction level
and produces the expected results of the directed cases. The self-checking
testbench at the top is written from this specification and the interface
page, and tests the partition where it stands as ``dut.u_bank0``. Its runs
are ``+test=workload`` (one group drawn and one retired per cycle, which also
gives the activity for power), ``reset_core``, ``reset_ahb``, ``reset_tap``,
``backpressure``, ``exceptions``, ``ring``, ``ahb``, ``tap``, ``mbist_tap``
and ``mbist_ahb``. The design review page lists which run covers each
failing case found in review.

Known limits
------------

* The SRAM macro has only a typical timing view and no layout, so timing,
  power and IR figures that rest on it are estimates, and DRC and LVS take
  it as its LEF pins. The block relies on the macro's same-cycle rule
  (SRAMs above, and the integration notes' section on the SRAM read and
  write clocks).
* Sign-off's DRC reads a draw of windows of each layout, and each new draw
  repeats most of the windows read before. Three draws read 42 of each
  grade's partition's 50 windows on layouts H and I. Of the top's 506,
  nine draws read 248 on layout E, seven draws with sign-off 1.6d read 216
  on layout F (the last four adding 12 or 13 each), three read 157 on
  layout G, and the default draws of layouts J and L read 102 (run record
  "DRC windows over several draws").
  On layouts P and Q the default draws read 102 of the 506 windows. The rest of the
  top is checked only by the router's own rule check and sign-off's
  routing check, both of which cover the whole die.
* Four mutants survive the top's draw, which the bars allow. Bit 20 of
  the flush counter shows only after about a million flushes, which no
  bench run of a few microseconds reaches. The engine's element register
  after its last element is read only while the engine runs, and a start
  or a reset loads it first. The retire interlock of the walk in
  ``rob_bank_release`` matters only when a retire and a walk step arrive
  together, which the top never sends, since walk steps come only during a
  flush and a retire only outside one. The increment of the record
  identifier shows only when an acknowledge of an earlier record comes
  back while another record of the same group and slot is held. The store
  never sends one, because a group's next user cannot offer a record
  within five edges of the retire, and a second record of the same slot,
  which such an acknowledge could release early, is never the one that the
  store keeps. The partition bench drives that case at the partition's
  ports (``identifier_round``).
* The partition's draw, with the partition bench, leaves two survivors. A
  clock gate's test enable stuck at 1 gives the SRAM write clocks with the
  write enable low, which store nothing. An SRAM write of an empty slot
  writes a word that is never read, since the slot's written flag stays
  clear for the whole life of the group.
* The partition's mutant bar is met with the partition bench, which
  sign-off counts at every run but ``--release``. The top's bench alone
  catches 25 of the partition's 30, because the top reads only the first
  window positions and waits for all five MBIST engines.
* The timed simulations shift one pattern from unknown flops, capture one
  random pattern on ``clk`` at speed, and run the TAP bench. One pattern
  toggles only 300 to 400 flops at the capture edge and not the critical
  paths, and capture on ``hclk`` and ``tck`` is not simulated. The
  simulator calls about 10,000 negative-limit checks infeasible in every
  run. These are the negative holds of ``SE`` falling on the scan flops,
  which it applies as 0, so their windows reach the clock edge. Each flop's
  unconditional ``SE`` check already covers that window and no bench moves
  ``SE`` near an edge, so no result changes (run record "Negative-limit
  checks that the simulator calls infeasible").
  Sign-off's modes hold ``scan_en`` by case analysis, so the ``SE`` pins
  are timed statically only in the layout flow, where ``scan_en`` is free.
* The bench cannot place a stall exactly in the cycle of a taken MBIST
  start or in the second cycle after a run ends, since ``dispatch_ready``
  is high there whenever a start can be taken. It stalls with a full ring
  just before and just after the run instead.
* A start refused during a flush is also refused for the ring's count,
  since the count clears only as the flush ends, so the bench cannot tell
  the two conditions apart.
