Release 2.1: seven function mends, layouts P and Q
==================================================

Release 2.1 mends six function bugs of release 2.0's RTL and the crossing
of the MBIST status word into ``tck``, makes flat timing check its stated
setup floor, and rebuilds both levels of both grades from the RTL: layout P
at 937.5 MHz and layout Q at 1,066.7 MHz, from commit ``9993b16``. The
outline, pins (with six more on each partition), partitions per arm,
layers and bump plan are release 2.0's. Every run used 4 threads.

The cases and their tests
-------------------------

Each case is legal input by the interface page, and each has a test in the
top's bench that fails on release 2.0's RTL (commit ``63339fe``, the tests
alone) and passes on 2.1. On release 2.0's RTL the bench printed:

.. code-block:: text

   test record_after_flush: FAIL, flush_valid in cycle 59 with group 8 cluster 2 slot 0 cause 21 ..., expected group 8 cluster 1 slot 1 cause 22 ...
   test record_after_retire: FAIL, flush_valid in cycle 10 with ... cluster 1 slot 0 cause 31 ..., expected ... cause 32 ...
   test younger_record_same_cycle: FAIL, no flush within 100 cycles, expected group 17 cluster 0 slot 0 cause 36 ...
   test full_ring_retire_ready: FAIL, cycle 4 shows freelist_retire_valid 1 group 9 (oldest 9) and dispatch_ready 0, expected 1 and 1
   TURNOVER lifetime_cycles 128 dispatch_per_kcycle 993 retire_per_kcycle 993
   test control_read_after_write_0: FAIL, ... the read returns 00000001 with OKAY, expected 00000000 and OKAY
   test hresetn_first_read: FAIL, read of ID at edge 2 answered OKAY with 00000000, expected 524f0280
   test tap_start_tck_stopped: FAIL, no run in 100 clk cycles with tck stopped in Update-DR, dispatch_ready 1

.. list-table::
   :header-rows: 1

   * - case
     - cause
     - mend
     - test (run)
   * - a number drawn again reports its earlier user's record
     - an acknowledge of the earlier user's record came back after the
       walk or the retire had cleared the entry and set the slot's recorded
       flag again; the store kept a record of the earlier user taken after
       the draw
     - the held record carries a 3-bit identifier, and only an acknowledge
       naming it releases it and sets the group's one recorded flag; the
       store drops a take of a group retired one or two edges before
     - ``record_after_flush``, ``record_after_retire`` (alone, and with
       another cluster faulting 4 and 8 cycles earlier),
       ``record_after_joint_flush_3`` to ``_9`` and the model case
       ``exceptions_redraw`` (``exceptions``)
   * - a younger group's record is dropped and the core hangs
     - the partition dropped every record younger than the held one, whose
       group then retired
     - a candidate of the group that the top may retire on that edge waits a
       cycle as the standby beside the oldest other record
     - ``younger_record_same_cycle`` (``exceptions``)
   * - a full ring takes a retire one edge late
     - the full test took the retire off through ``retire_valid``, the retire
       of the previous edge
     - the full test takes the retire decision of the same edge
     - ``full_ring_retire_ready``, ``full_ring_turnover`` (``ring``)
   * - a ``CONTROL`` read right after its write returns the old value
     - the read loaded the register at the edge the write reached it
     - the write data is forwarded
     - ``control_read_after_write_0`` and ``_1`` (``ahb``)
   * - an access at the second ``hclk`` edge after ``hresetn`` rises is lost
     - a synchronizer held the slave in reset two edges longer
     - the slave takes ``hresetn`` as its synchronous reset
     - ``hresetn_first_write``, ``hresetn_first_read`` (``reset_ahb``)
   * - the status word crosses into ``tck`` bit by bit
     - 16 independent synchronizers, no qualifier
     - a request and acknowledge handshake moves the whole word
     - sign-off's crossings check (below)
   * - no start with ``tck`` stopped after the falling edge in Update-DR
     - the request and the instruction changed at the rising edge leaving
       Update-DR and Update-IR
     - both change on the falling edge
     - ``tap_start_tck_stopped`` (``mbist_tap``)

Three pieces of existing bench code changed with the mends, none of them a
check. A start during a flush parked the TAP in Update-DR to hold its
request back, which is itself a start once the update latches on the
falling edge, so it now parks in Exit1-DR. The start latency rounds down,
since a TAP request now lands ahead of the ``clk`` edge it was measured
from. The monitor can drop one named late exception when its group retires
(armed only by the new tests), since that order is free.

Zero-delay simulation samples the 16 status bits at once, so the status
crossing's test is sign-off's crossings check with entries that state what
crosses: the request and acknowledge as synchronizers and the word as a
qualified crossing. On a layout of release 2.0's RTL it fails:

.. code-block:: text

   u_tap.u_status_sync.stage1[*] takes u_mbist_control.busy/done/fail/... with no select, enable or clock gate that follows from a listed synchroniser

On a layout of the mended RTL it passes 16 of 16, and on layout P as well.

The store's drop of a take of a just-retired group rests on a partition
that stops offering a record at the edge after the retire reaches its port.
An assertion in the store (``retired_offer``) checks that no offer of that
group comes later. With the partition's kill by the retire port taken out,
it fires in the ``exceptions`` run::

   %Error: rob_exception_store.sv:134: Assertion failed in moorea_rob_tb.dut.u_exception_store.g_offer_check[1].retired_offer

Area of the mends
-----------------

The partition's outline is frozen at 4,235 um2, and the routed partition
held 54.3% of its core against at most 55.0% on layout N. The identifier,
the standby and its selection cost about 90 um2 of synthesized area with
the per-slot recorded flags, so the recorded flag became one per group (the
record of the lowest faulting slot), which gave back 128 flops. The
synthesized partition came to 1,767.8 um2 against 1,757.7.

Layout runs
-----------

The first clean runs, from ``2012ce3``, met every sign-off check of the
937.5 MHz levels but the partition's mutants and the record. The
1,066.7 MHz partition missed setup at SS by 0.24 ps in all three modes::

   fail setup/func/SS: -0.00024 ns (at least 0), retire_group[4] to u_exception.u_held_gate.u_icg/ENA; 1 of 3977 endpoints miss

The retire port came into the age comparisons through the choice between
the held record and the standby. The ports now only select among
comparisons made from registers against both (``64ebae5``), and the
partition met setup at both grades. That build of the 1,066.7 MHz
partition then stopped in scan stitching::

   segment 7: 238 flops, longest hop 28.7 um
   scan_stitch: segment 7 has a hop of 28.7 um, over 25.0

No flops lay beside the foot of the lower SRAM, and the serpentine's turn
at the foot of the strip beside it jumped the gap. A segment over the limit
is now reordered by 2-opt moves, with its ends kept (``ef56352``), and
segment 7 came to 15.2 um. Segments within the limit keep their order, so
the 937.5 MHz partition's chains did not change.

The partition's mutant draw caught 25 of 30 against 26. The survivors were
two bits of the window shifter that only positions 7 and up use, the MBIST
engine's done, and the flush-window term of the writeback take. The top
reads only the first window positions and waits for all five engines, so
none shows at the top's ports. A partition bench (``9993b16``), an extra
bench of the partition's sign-off, checks every window bit and the engine's
done at the partition's own ports, and the draw came to 29 of 30 and 17 of
20.

Result
------

``make signoff SIGNOFF_FLAGS=--record`` and the same with ``GRADE=1066``,
each in a clean checkout of ``9993b16``, rebuilt both levels from the RTL
and exited 0 after 52.5 minutes side by side: SIGNOFF PASS at all four
levels (the record check renewed ``runs/signoff.csv``) and every own check
passed. Earlier builds of the same RTL in builds of their own gave the
same figures.

.. list-table::
   :header-rows: 1

   * - figure
     - P (937.5 MHz)
     - Q (1,066.7 MHz)
     - N and O (release 2.0)
   * - setup at SS, partition; top
     - +47.5; +62.1 ps
     - +23.7; +33.3 ps
     - +48.1; +43.5 ps and +27.3; +35.9 ps
   * - hold at FF, partition; top
     - +10.2; +13.8 ps
     - +10.2; +11.2 ps
     - +10.1; +14.4 ps and +8.8; +10.8 ps
   * - flat timing, setup at SS; hold at FF
     - +48.3; +10.4 ps
     - +34.0; +10.2 ps
     - +37.8; +10.4 ps and +26.5; +9.4 ps
   * - sign-off's clock slew at the top
     - pass (35.8 ps)
     - pass (31.0 ps)
     - pass and **fail** (64.5 ps at TT)
   * - partition utilization (own count)
     - 54.7%
     - 54.7%
     - 54.3% and 54.5%
   * - synthesized cells, partition; top
     - 10,291; 9,054
     - 10,305; 9,046
     - 9,984; 8,875 and 9,962; 8,647
   * - top hold cells at partition pins; in all
     - 73; 999
     - 94; 1,057
     - 24; 1,018 and 25; 820
   * - FF offsets of the partitions (mean)
     - 14.5 to 22.7 ps (18.9)
     - 11.6 to 19.5 ps (15.5)
     - 12.9 to 17.6 ps (15.5) and 8.5 to 16.5 ps (12.6)
   * - SS offsets of the partitions
     - 34.4 to 42.9 ps
     - 30.9 to 39.1 ps
     - 36.2 to 41.4 ps and 30.1 to 38.4 ps
   * - view against flat, worst group
     - 0.4 ps
     - 0.1 ps
     - **2.9 ps** and 0.2 ps
   * - top scan hop, longest
     - 20.1 um
     - 23.2 um
     - **53.4 um** and 9.1 um
   * - mutants, partition (all; control)
     - 29 of 30; 17 of 20, with the partition bench
     - the same RTL
     - the bars passed

The three own checks that failed on N (the core reset group's view against
flat timing, the top's scan hop from ``scan_in[3]``, the hand-off's test
description) pass on P, and the 1,066.7 MHz top's clock slew, which failed
on O, passes on Q. None of these was worked on in this release, so their
causes stay unsettled, and they may return with another placement.

Not run: ``signoff run --release``, at which the partition's mutant bar
would count the top's bench alone (25 of 30), and ``make schedule-shifts``
on P and Q. ``make check-selftest`` passed as a whole on layout P after
the clean run, its new case included::

   selftest flat_timing_floor: fails as it should: FLAT func FAIL: setup at SS under 1000 ps
