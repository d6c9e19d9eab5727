Moorea-ROB design review
========================

The plan of Moorea-ROB was reviewed against the requirements before design
work began, by working concrete cases through it, recomputing its budgets
and keeping only faults that could be shown with a failing case. Cases 1 to
11 come from that review of the plan. Cases A to E come from a second review
of the specification and the interface page, and their fixes are in the
Moorea-ROB interface page. Cases F to K come from a review of the
signed-off design at commit ``d6b273d``, and cases L to P from a review of
release 1.3 (commit ``ba08187``). Cases 17 to 23 come from a review of the
plan for revision 2, a metal-only change of the top, and case Q from a
review of release 1.4 (commit ``ba1df37``). Cases 24 to 29 come from the
review of the plan for release 2.0, which rebuilds both levels from the RTL
with revision 2 merged. Cases 30 to 37 are faults of release 2.0's RTL and
checks, each shown by a failing case at the ports, and release 2.1 mends
them. Every fix is part of the specification, and the
last column names the testbench run (``+test=...``) or the layout run that
covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 32 18

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - After the ring wraps, a group with mask 0001 reuses entry 5. ``u_bank1``
       gets no write for it but still frees the previous register of the old
       group 5 at retire, a second time. Before the first wrap the word is
       power-up data and the free-list valid is unknown.
     - high
     - A written flag per group and slot, set by the micro-op write and
       cleared at retire and by the walk. Only written slots are freed.
     - ``ring``
   * - 2
     - The ring drains and one group is drawn into entry 10. It is the oldest
       one cycle later, before its write reaches the window, and entry 10
       still shows the completion of the group before it, so it retires
       without executing.
     - high
     - Flags are cleared when the pointer copy passes the group. Completion
       needs the written flag. A set wins over a clear on the same edge.
     - ``ring``
   * - 3
     - The micro-op SRAMs were read one group ahead of the pointer copy.
       After a drain, a reset or a flush the word is read before the new
       group writes it and is not read again, so old registers are freed
       twice and the new group's leak.
     - high
     - The SRAMs are read at the pointer copy in each cycle, and the free
       list is registered one cycle after the copy advances.
     - ``ring``
   * - 4
     - Every slot of every cluster faults. Each partition takes four records
       a cycle and the store writes one, so a queue of about 240 entries
       would be needed, or records are dropped and the top waits for a lost
       one. Two clusters faulting in one group overwrite each other's record.
     - high
     - Each partition keeps only its oldest record and reports the exception
       after the record is acknowledged. The store keeps the earliest record
       of each group (cluster, then slot) and its cluster.
     - ``exceptions``
   * - 5
     - ``rst_n`` alone during an AHB counter read leaves ``hreadyout`` low for
       the whole reset. ``hresetn`` alone leaves a stale acknowledge. With
       ``tck`` stopped a synchronously reset TAP cannot be reset, and a
       power-up instruction could start MBIST.
     - high
     - Both ends of each handshake are reset by either domain's reset. The
       core addresses answer ERROR while the core is in reset. The TAP state
       and instruction register are reset asynchronously by ``trst_n``.
     - ``reset_core``, ``reset_ahb``, ``reset_tap``
   * - 6
     - An AHB MBIST start with 60 groups in flight replaces their micro-ops
       with March data, which ends at 0, so retire frees register 0 up to
       eight times a cycle. A TAP start during an AHB run restarts it or is
       lost.
     - medium
     - A start is taken only with the ring empty, no flush and no run busy.
       Dispatch is not ready until the end, the flags are cleared at the
       end and both status views show the source.
     - ``mbist_ahb``
   * - 7
     - The clock entered at the outer corner, about 400 um from the farthest
       partition clock pin, which adds clock OCV and spread between the
       levels. ``flush_`` registered in the corner crosses about 200 um to its
       pins and uses most of its budget.
     - medium
     - ``clk`` and ``rst_n`` enter at the inner corner, the trunk point.
       ``flush_`` is registered once more next to its pins. Port budgets
       count from the mean clock arrival, so the part of the case that
       counted from the clock port does not hold.
     - Placed and routed timing at SS of the ``flush_`` and ``freelist_``
       outputs, and the clock latency and skew reports of each level
   * - 8
     - Each chain ended in a partition's lockup latch, which launches on the
       falling edge, so ``scan_out`` arrived after 5 ns against a 5 ns budget
       in the 10 ns shift cycle. ``tdo`` has the same shape on ``tck``.
     - medium
     - A rising-edge top flop at the outer corner drives each ``scan_out``.
       The constraints state which edge ``tdo``'s output delay counts from,
       and why.
     - Sign-off timing in the ``shift`` mode, and the scan shift simulation
       of every chain
   * - 9
     - A top chain is a top segment plus four copies of one partition
       segment, so partition segments of 600 and 608 flops make whole chains
       32 or more flops apart against a limit of 8.
     - medium
     - Partition segments within one flop of each other, and top segments
       sized so that whole chains are within 8 flops.
     - The chain-length part of the floorplan and scan check, at both
       levels
   * - 10
     - MX flips only the y axis, so ``u_bank2``'s top interface landed at the
       outer end, about 140 um from ``rob_retire``. The gather budget used
       SLVT flop figures and no clock OCV.
     - medium
     - The left arm is placed in R180, which brings both left-arm top
       interfaces toward the inner corner (about 85 um of route at worst).
       The loop budget is redone with RVT scan flops and clock OCV, leaving
       about 705 ps for the logic.
     - Placed timing at SS of the window-to-pointer paths from ``u_bank1``
       and ``u_bank2``
   * - 11
     - A flush walk reaches a group whose micro-op write to a back-pressured
       cluster has not arrived, frees nothing for it, and the write then
       lands in a flushed entry.
     - high
     - The top sequences the walk and sends each partition its mask bit. A
       member partition whose write has not arrived holds the walk until it
       does.
     - ``backpressure``
   * - A
     - The oldest group waits only for a slot whose writeback carries an
       exception. The window showed the group complete while the record
       still waited in the partition, so the group retired and the exception
       was lost. The same happens when slot 1's record was taken and slot 0
       faults later.
     - high
     - Completion is withheld until the record of the lowest faulting slot
       has been acknowledged.
     - ``exceptions``
   * - B
     - A writeback of a flushed group lands on the edge of the walk clear,
       and the set wins. The stale completion then completes the next group
       that uses the entry.
     - high
     - Writebacks are ignored while the flush window is open, only written
       slots can complete, and a walk clear wins over a writeback.
     - ``exceptions``
   * - C
     - With registered ports at both levels, a walk hold reaches the top
       after later steps were sent. A repeated step frees registers twice
       and a skipped one loses them.
     - high
     - A walk queue of 8 per partition with the hold at 3 entries, which the
       specification shows cannot overflow. Each step is performed once, and
       the walk ends when all steps are sent and no partition is busy.
     - ``backpressure``
   * - D
     - A core reset with ``tck`` stopped after a TAP MBIST start leaves the
       ``tck`` side request at 1, and MBIST starts after the reset.
     - medium
     - The ``tck`` side request flop is reset asynchronously by ``trst_n`` or
       ``rst_n`` and released on ``tck``. The ``clk`` side stays idle until
       that release.
     - ``reset_tap``
   * - E
     - The walk waits for micro-op writes that the rename block may cancel on
       a flush, and a partition could hold its write ready low during the
       walk, so the walk never ends.
     - high
     - Every micro-op write of a drawn group must be delivered, also after a
       flush, and partitions accept writes during the walk. Only the drawing
       of new groups is held off.
     - ``backpressure``
   * - F
     - The specification keeps every synchronizer behind a wrapper, but the
       ``tck`` side reset synchronizer of the MBIST start request was written
       inline in ``rob_tap`` (``request_release``, ``request_ready``). Its
       stages are then named unlike those of every other synchronizer, and a
       review of the wrappers does not see it.
     - low
     - The two stages move into ``rob_release_sync``, which is cleared by
       ``trst_n`` or ``rst_n`` at once and released on ``tck``. Unlike
       ``rob_reset_sync`` its output is the release itself, with no
       ``test_mode`` override, so the behaviour is the same cycle for cycle.
       The old and new ``rob_tap`` were proved equal, and the synthesized top
       differs from the old one only in the names of the two stages.
     - ``reset_tap``, ``mbist_tap`` and ``tap``, and the four-state reset
       check of the RTL and of the synthesized netlists
   * - G
     - The interface page said that every port is registered where it
       enters. In the synthesized top, ``dispatch_valid`` passes up to 11
       gates (the ring's count and ready, and the MBIST start check) before
       its first register, and so do the AHB address phase, ``tms`` and
       ``tdi``. In the partition, ``retire_valid`` and ``retire_group`` pass
       up to 6 gates into the pointer copies. An integrator who takes the
       page at its word could spend the whole cycle outside.
     - low
     - The page now states that every output leaves from a register and
       lists each input that feeds logic before its first register, with the
       budget that times it. The design is unchanged, because each of these
       paths is timed within its port budget.
     - the listing of input cones of the synthesized netlists of both
       levels (``make port-cones``), and sign-off timing of both levels
   * - H
     - The planted SRAM faults change the model in all ten SRAMs at once, so
       no run showed that MBIST names the SRAM that fails. Two fail bits
       crossed in the wiring, or fail bits that never set while pass falls,
       passed every run. The status was also read only well after the end of
       a run, so a pass bit set one cycle after done went unseen. Both showed
       as survivors of the top's mutant draw in the ``busy`` condition of the
       MBIST result registers.
     - medium
     - No design change. The SRAM model has bench hooks, compiled only with
       ``SRAM_FAULTS``, that flip one bit of one word on the write port or
       the read port of a chosen instance and count its accesses. The fault
       runs fail each SRAM in turn, start MBIST from AHB and from the TAP,
       and read the status from both. They also check that every SRAM sees
       640 writes and 640 reads in each run. The sweep reads the status from
       both views at every ``clk`` cycle around the end of a run.
     - ``mbist_faults`` (write and read side) and ``mbist_sweep``, in the
       extra bench of both levels
   * - I
     - Sign-off's DRC read 36 of the partition's 50 windows and 102 of the
       top's 506, so most of the top had never been checked by the deck.
     - medium
     - The drc check ran again on the final layouts with other seeds, each
       with its own output folder, and the windows read were counted over
       all runs. The partition reached 42 of 50. The top's draws repeat
       most windows, so they read about half of its windows; the rest stays
       open and is covered only by the router's and sign-off's routing
       checks. No run found a marker, so the layout scripts did not change.
     - DRC record (``runs/2026-12-21_drc_windows.rst``)
   * - J
     - The top's stage-report and shift-hold scripts each read the kit's
       three Vt flavors, the partition's view and the SRAM's view at both
       corners in a copy of the same loop, so a change of library set had
       to be made twice and could leave the two sessions timing different
       cells.
     - low
     - One procedure in ``flow/moorea_rob/libraries.tcl`` reads the
       libraries, and both scripts source it.
     - the top's layout from the clock tree on, whose stage reports and
       shift-hold repair ran with it (``runs/2026-12-21_rob_bank_hold_budgets.rst``)
   * - K
     - The routed partition held 59.6% of its core against the 52% target.
       Every partition input had a minimum input delay of 0 from the mean
       clock arrival and hold was repaired to 15 ps, so 2,109 hold buffers
       went in, 1,215 of them behind input ports, also behind inputs that
       top registers launch 50 ps or more after the partition's clock.
     - medium
     - Minimum input delays per input group from the shortest arrivals that
       flat timing shows, and a repair margin of 10 ps from the hold that
       routing takes. Utilization fell to 58.5% with 1,511 hold buffers, and
       the target stayed open, with 900 buffers behind the feed-through
       inputs, whose minimum of 0 is the top's own budget. Release 1.2 gave
       the partition the kit's thin cells and clocked its SRAMs with the
       registers that write them, which brought it within the target.
     - flat timing in every mode (``make flat-timing``), the hold-budget
       record (``runs/2026-12-21_rob_bank_hold_budgets.rst``) and the
       partition area record (``runs/2026-12-21_rob_bank_area.rst``)
   * - L
     - The top's clock-tree stage counts each partition pin's hold budget
       from the partition's timing view. On layouts J and K that count lay
       2.1 to 2.3 ps under flat timing's at four groups of J and 4.3 ps
       under it at K's feed-through pins, against the 2 ps that the two
       counts may differ. The top timed its leaf buffer against the
       partition's whole clock route lumped at the clock pin (12.8 fF), and
       the top's SDC kept the port reference register that the clock-tree
       stage picked, which launched K's feed-through inputs 2.1 ps late.
     - medium
     - Each partition drives its tree from a BUFx8 at the clock pin, which
       loads the top with 1.2 fF. The final stage picks the port reference
       registers again on the routed parasitics. Every layout session
       loads the extraction rules, so that its estimates of the clock tree
       match extraction.
     - ``make hold-view-compare``, part of ``make signoff`` at both grades
       (clock-schedule record, ``runs/2026-12-22_clock_schedule.rst``)
   * - M
     - The top's tree balanced the partitions' registers against its own,
       and the 1,584 feed-through inputs, with a hold budget of 0 and a
       port buffer of a few ps, sat on the edge of their hold check. Where
       two balanced trees landed decided the count: 940 and 1,156 hold
       buffers on layouts H and I, 2,622 and 3,334 on J and K, 1,809 and
       2,528 of them at feed-through pins.
     - high
     - A clock schedule: the top's clock-tree stage puts delay buffers in
       front of its own branches until the partitions' registers lie
       ``clock_schedule`` (20 ps at FF) ahead of the top's reference
       register, and the partition's maximum budgets carry the term.
     - ``make hold-buffers`` and flat timing's hold contract at both grades,
       and the layouts with the schedule moved 8 ps either way (clock-schedule
       record)
   * - N
     - The partition's sign-off setup at 1,066.7 MHz fell from +48.0 ps
       (layout I) to +23.6 ps (layout K) at the window outputs. The
       layout's port reference register was ``window_base[0]``, one of the
       registers that launch them, so the timer took back the derates of
       their common clock path, saw 37.8 ps too much slack and sized the
       output cells down after global routing.
     - medium
     - In the layout (not in sign-off) the partition counts its output
       budgets after the tree from the SS mean clock arrival as a number,
       early-derated as a capture clock would be.
     - partition setup record (``runs/2026-12-22_setup_1066.rst``) and the
       partition's sign-off at both grades
   * - O
     - The top's synthesis kept thin (``*xp*``) cells out, but the floorplan
       stage sized cells before any stage set the list, and 454 thin INV,
       NAND2 and NOR2 cells were in the 1,066.7 MHz top after placement. The
       top's spare sets were made of thin cells too.
     - low
     - Each level sets its list before the floorplan stage's repair, so
       synthesis and every repair stage read one list, and the top's spare
       sets keep to it.
     - the cell list of the routed tops (clock-schedule record)
   * - P
     - ``make negative-delays`` and the timed simulations' SDF report each
       read negative delays from the SDF with a reader of their own.
     - low
     - One reader (``scripts/sdf_delays.py``) serves both, and fails on an
       IOPATH or INTERCONNECT entry that it cannot read.
     - ``make negative-delays``, ``make sdf-sim`` and their bad inputs in
       ``make check-selftest``
   * - 17
     - A start taken in cycle t raises ``busy`` from t+1 to e,
       ``dispatch_ready`` is low from t+1 to e+1 and the ring's registered
       stall from t+2 to e+2, so a term "stall and not busy" at the counter
       still counts cycles e+1 and e+2. A bench case with ``dispatch_valid``
       high before the start cannot start a run at all, because every cycle
       draws a group and the start is refused.
     - high
     - The interface page states the cycles left out against
       ``dispatch_ready`` (t+1 to e+1). The ring's stall register takes the
       term on its D side, from ``busy`` and ``busy`` a cycle late, which
       revision 2 keeps in a spare flop. The bench raises
       ``dispatch_valid`` only after the start is taken.
     - ``+test=mbist_ahb`` and ``+test=mbist_tap`` of revision 2's bench:
       ``STALLS`` across a run, with a stall just before and just after it
   * - 18
     - The 1,066.7 MHz top's worst flat path is ``u_ring.stall`` into the
       stall counter (+29.2 ps on layout M). An RVT x1 spare gate up to
       15 um away on that path, with no cell resized or added, leaves little
       of the 14 ps above the +15 ps floor.
     - high
     - The term goes on the stall register's D side, and the gate-level
       record gives the slack of every new path, the flag's D input through
       ``accept`` included, before routing.
     - the gate-level record and flat timing of the revision-2 tops
       (``runs/2026-12-22_revision_2.rst``)
   * - 19
     - The TAP bench of ``make tap-sim`` and of the timed MBIST runs
       expects IDCODE 0x14D52001, and the hand-off's test description reads
       the frozen RTL, so on the revision-2 top the TAP check fails and the
       hand-off states the old IDCODE.
     - high
     - ``eco/rev2.patch`` covers every test source that the revision's
       checks compile, and the revision-2 checks and hand-off read the
       patched copy (``TEST_SOURCES``).
     - ``make rev2-tap-sim``, the timed TAP runs of ``make rev2-sdf-sim``
       and ``make rev2-handoff-readback`` at both grades
   * - 20
     - The spare check fails a set whose gate output drives a net, whose
       inputs leave the set's tie nets or whose flop's QN reaches more than
       a scan input, so every set the ECO uses fails ``make check-spares``
       and the hand-off listing.
     - medium
     - A revision-2 form of the spare check takes the used cells from the
       gate-level record, checks that they are wired as recorded, holds
       every other set to the present rules and reports the distance to a
       whole unused set as a figure.
     - ``make rev2-check-spares`` at both grades, and its bad input (a used
       cell wired otherwise than recorded) in ``make check-selftest``
   * - 21
     - Incremental routing on a routed block also moves neighbouring wires
       and clock trunks, and the frozen clock-tree item compares only the
       tree's cells, places and sinks, so a moved ``clk`` trunk passes it
       while shifting the partitions' schedule, which the 937.5 MHz top
       tolerates by less than 16 ps and no hold buffer can now mend.
     - medium
     - Only the changed nets are routed, in a session in which every other
       net is held as special wiring, and only their wiring is carried back.
       ``nets_rerouted`` is bounded by the record's count, and the schedule
       is measured again.
     - sign-off's frozen figures of both revision-2 levels, and the final
       stage's schedule lines against release 1.4's
   * - 22
     - Merging the two readers of the port reference changes
       ``final_reference.tcl``, an input of the top's final stage, so the
       base would no longer rebuild bit for bit.
     - low
     - The merge waits for the next base layout. No base-layout script
       changes with revision 2.
     - the base DEF checksums in the clean runs of release 1.5
   * - 23
     - A change that cannot be made from the spares but stays in the patched
       RTL fails equivalence, the RTL comparison and the bench on the
       netlist, and ``--release`` allows nothing open.
     - low
     - Such a change is taken out of the patch, the model, the bench and
       the interface page before sign-off, and listed. Revision 2 needed
       none: every change was made from the spares.
     - the gate-level record; equivalence, RTL comparison and the bench on
       the netlist in the sign-off of both revision-2 levels
   * - Q
     - The partition's maximum budgets count the clock schedule's 20 ps at
       FF, while the same trees put the partitions 20 to 27 ps ahead at SS,
       where setup is timed.
     - medium
     - The specification's Clocking section gives the schedule at both
       corners, says that the budgets count the FF figure and why, and
       shows from flat timing at SS what the paths into the partitions keep
       after the difference (at most 2.7 ps of the least pins' slack).
     - flat timing of layouts L and M (``runs/2026-12-22_schedule_at_ss.rst``)
   * - 24
     - Read as counting the clock schedule at FF, the minimum budgets would
       raise the feed-through hold budget from 0 to 20 ps, and nearly all
       1,584 feed-through pins would need hold buffers at the top.
     - high
     - The minimum budgets keep the SDC's hold budgets, counted from the
       partition's own mean register clock, with no schedule term.
     - flat timing's hold contract and ``make hold-buffers`` on layouts N
       and O (``runs/2026-12-22_release_2.0.rst``)
   * - 25
     - The target of at most 300 hold buffers with the schedule moved 8 ps
       either way could be met by lowering the top's hold repair margin
       from 10 to 5 ps, and the count took only instances named
       ``hold<n>``, so buffers under other names went uncounted.
     - high
     - The top's repair margin stays 10 ps and the partition's budget
       margin 0, and the 5 ps hold contract must hold with the schedule
       moved.
       Every cell added after synthesis on a partition-pin path is counted
       whatever its name, and a cell inside the partition four times.
     - the four runs with the schedule moved, two at each grade, counted
       by cell and by group (``runs/2026-12-22_release_2.0.rst``)
   * - 26
     - One SDC number, ``clock_schedule``, was both the partitions' budget
       term and the tree's FF target. One value cannot give the inputs the
       greatest SS offset and the outputs the least, and the SS offsets of
       N and O exist only after their trees are built.
     - high
     - ``clock_schedule`` stays the tree's FF target. The SS input and
       output terms (45 and 9 ps) are stated values, taken from L and M
       with allowances of 18 and 10 ps, and the exception record's outputs take
       -40 ps, since their offer registers are clocked with the partitions.
       Flat timing checks the terms against N's and O's measured SS
       offsets.
     - flat timing of layouts N and O (``runs/2026-12-22_release_2.0.rst``)
   * - 27
     - The bench's README stayed in the lock while the patch changed it, and
       an earlier release rebuilt where revision 2's bench is locked fails
       the bench comparison.
     - high
     - The bench's README leaves the lock. Releases 1.0.1 to 1.5 are
       rebuilt from their own commits, which hold revision 1's bench, and
       such a rebuild fails only the bench comparison against the present
       lock.
     - the lock check in CI at ``78b2de8``, the first commit with revision
       2's bench, and the rebuild notes of the README and release notes
   * - 28
     - CI and ``make signoff`` still ran the revision-2 steps, and the spare
       check's self-test edited fixed nets of layout L's DEF, so it fails on
       any other base.
     - medium
     - The revision-2 steps leave CI and ``make signoff``. The self-tests
       find their example cells and nets by query on the base they run on.
     - ``make ci`` at ``78b2de8``, and ``make check-selftest`` on layout N
       (``runs/2026-12-22_release_2.0.rst``)
   * - 29
     - The 15 um reach, not the cell count, sets how many spare sets the top
       needs, so staying within 2% needs at least 2,250 um2 of top cells,
       more than the top has.
     - medium
     - The reach is kept. The share is met through what a set holds, with a
       lighter top set, or listed with its cause.
     - ``make check-spares`` on layouts N and O
       (``runs/2026-12-22_release_2.0.rst``)
   * - 30
     - A group number drawn again reports its earlier user's record. An
       acknowledge of the earlier user's record that comes back after the
       walk or the retire has cleared the entry sets the slot's recorded
       flag again, and the store keeps a record of the earlier user taken
       after the draw.
     - high
     - The held record carries an identifier, and only an acknowledge that
       names it releases it and sets the group's recorded flag. The store
       drops a take of a group retired one or two edges before.
     - ``exceptions`` (``record_after_flush``, ``record_after_retire``,
       ``record_after_joint_flush``, the case ``exceptions_redraw``)
   * - 31
     - A late exception on a group that then retires empties the held
       record, and a younger group's record, dropped for it, is gone. The
       younger group is withheld for ever and the ring fills.
     - high
     - A candidate of the group that the top may retire on that edge waits
       one cycle as the standby beside the oldest other record.
     - ``exceptions`` (``younger_record_same_cycle``)
   * - 32
     - A full ring takes a retire one edge late: ``dispatch_ready`` rises a
       cycle after ``freelist_retire_valid``, 992 groups a kcycle at a
       lifetime of 128 cycles.
     - medium
     - The full test takes the retire decision of the same edge.
     - ``ring`` (``full_ring_retire_ready``, ``full_ring_turnover``)
   * - 33
     - A read of ``CONTROL`` whose address phase ends a write of it returns
       the old value.
     - low
     - The write data is forwarded to the read.
     - ``ahb`` (``control_read_after_write``)
   * - 34
     - An AHB access at the second ``hclk`` edge after ``hresetn`` rises is
       answered OKAY and lost, because a synchronizer holds the slave in
       reset two edges longer.
     - medium
     - The slave takes ``hresetn`` directly as its synchronous reset.
     - ``reset_ahb`` (``hresetn_first_write``, ``hresetn_first_read``)
   * - 35
     - The 16 status bits cross into ``tck`` each through its own
       synchronizer, so a capture can show done new and pass old.
     - high
     - A handshake moves the whole word, and the crossing entry states it.
     - sign-off's crossings check, which fails on release 2.0's layout
   * - 36
     - With ``tck`` stopped after the falling edge in Update-DR no MBIST
       start is requested, and a reset before the next rising edge loses it.
     - medium
     - The instruction and the start request change on the falling edge.
     - ``mbist_tap`` (``tap_start_tck_stopped``)
   * - 37
     - Flat timing failed only below 0 ps, against the stated target of
       +15 ps.
     - low
     - The floor of 15 ps is the default of ``make flat-timing``.
     - ``make flat-timing`` and its self-test


Results of the layout runs
--------------------------

The layout cases were checked on the final layouts of both levels (layout
E, commit ``cb37d21``), with the flow's final reports and the whole
sign-off run of each level in ``make signoff``. Figures are at SS for setup
and FF for hold.

.. list-table::
   :header-rows: 1

   * - case
     - result
   * - 7
     - ``flush_`` outputs +216.1 ps and ``freelist_`` outputs +124.2 ps of
       slack at the top. Clock latency 250 ps in the partition with 17.5 ps
       of skew. At the top the mean ``clk`` arrival is 259 ps, with 16.3 ps
       of skew at the registers and 6.9 ps at the port registers.
   * - 8
     - The rising-edge top flop on each ``scan_out`` is in place. Shift-mode
       timing passes in the top's whole sign-off (setup +4.47 ns at SS, hold
       +15.1 ps at FF), and the scan shift simulation passes through all
       eight chains of both levels.
   * - 9
     - Partition segments of 243 and 244 flops; whole top chains of 1,256
       and 1,257 flops.
   * - 10
     - Window-to-pointer paths from ``u_bank1`` +264.6 ps and from
       ``u_bank2`` +226.3 ps (``u_bank0`` +191.1 ps, ``u_bank3`` +178.6 ps).
