Timed simulation misses of release 1.2, causes and fixes
========================================================

Release 1.2 left ``make sdf-sim`` failing at both grades (``signoff/pending``,
``sdf_sim``). At 937.5 MHz the TAP bench counted one or two ``SI`` violations
at ``u_ahb.response_data[29]``. At 1,066.7 MHz the FF runs clamped negative
delays, and the top's shift and capture runs failed a check on ``u_tap.tdo``
just after time 0. Beyond these, the TAP bench did not count anything before
61.3 ns, and every run left some wires to output ports unannotated with no
reason given. This record gives the cause of each and what was changed. The
runs were made on copies of the release's layouts (H at 937.5 MHz, I at
1,066.7 MHz) with SDF written anew by ``make sdf-write``.

The rule is unchanged. A run fails on any timing check violation, any delay
that the simulator cannot apply as written and any line that it cannot read.
The fixes are in the benches and in the copies of the kit's models that the
runs compile, and the report that reads each run is stricter than before.

Results
-------

After the changes every run applies every cell, IOPATH, INTERCONNECT and
timing check of its file. Violations are counted from time 0. The only ones
not counted are the setup and hold violations of ``D`` on a synchronizer's
first stage in the TAP bench, and they are listed in the next column.

.. list-table::
   :header-rows: 1

   * - run
     - timing checks applied
     - violations counted (listed, not counted)
     - delays clamped
     - wires not annotated
     - result
   * - 937.5 MHz ``rob_bank`` shift, SS and FF
     - 82,767 of 82,767
     - 0
     - 0
     - 0 of 36,837
     - PASS
   * - 937.5 MHz ``moorea_rob`` shift, capture, SS and FF
     - 426,246 of 426,246
     - 0
     - 0
     - 0 of 185,350
     - PASS
   * - 937.5 MHz ``moorea_rob`` TAP and MBIST, SS
     - 426,246 of 426,246
     - 0
     - 0
     - 0
     - PASS
   * - 937.5 MHz ``moorea_rob`` TAP and MBIST, FF
     - 426,246 of 426,246
     - 0 (6)
     - 0
     - 0
     - PASS
   * - 1,066.7 MHz ``rob_bank`` shift, SS
     - 82,767 of 82,767
     - 0
     - 0
     - 0 of 36,547
     - PASS
   * - 1,066.7 MHz ``rob_bank`` shift, FF
     - 82,767 of 82,767
     - 0
     - **6**
     - 0
     - FAIL
   * - 1,066.7 MHz ``moorea_rob`` shift and capture, SS
     - 426,253 of 426,253
     - 0
     - 0
     - 0 of 184,440
     - PASS
   * - 1,066.7 MHz ``moorea_rob`` shift and capture, FF
     - 426,253 of 426,253
     - 0
     - **24**
     - 0
     - FAIL
   * - 1,066.7 MHz ``moorea_rob`` TAP and MBIST, SS
     - 426,253 of 426,253
     - 0 (10)
     - 0
     - 0
     - PASS
   * - 1,066.7 MHz ``moorea_rob`` TAP and MBIST, FF
     - 426,253 of 426,253
     - 0 (5)
     - **24**
     - 0
     - FAIL

Every chain shifts as ``chains.json`` states, every captured bit matches the
zero-delay run (10,184 of 10,184 at both grades) and the TAP bench passes 35
of 35 checks in every run. ``make sdf-sim`` passes at 937.5 MHz in about
three minutes and fails at 1,066.7 MHz on the clamped delays alone, which
the cell choice of the two cells below removes. Before the changes, with the
same files and the models at 1 ps, the runs read as follows:

.. list-table::
   :header-rows: 1

   * - run
     - violations listed
     - clamped
     - wires not annotated
   * - 937.5 MHz shift and capture (``rob_bank``, ``moorea_rob``)
     - 0
     - 0
     - 7 and 24
   * - 937.5 MHz TAP, SS and FF
     - 1,455 and 31 (1,454 and 23 before 61.3 ns, 0 and 6 on first stages,
       1 and 2 at ``u_ahb.response_data[29]``)
     - 0
     - 24
   * - 1,066.7 MHz ``rob_bank`` shift, SS and FF
     - 0
     - 0 and 3
     - 12 and 28
   * - 1,066.7 MHz ``moorea_rob`` shift and capture, SS and FF
     - 1 each (``u_tap.tdo``)
     - 0 and 12
     - 17
   * - 1,066.7 MHz TAP, SS and FF
     - 2,107 and 62 (all before 61.3 ns or on first stages)
     - 0 and 12
     - 17

The cell models now run at 1 fs, so each run takes about 40% longer. This
also changes the count of negative-limit checks that the simulator calls
infeasible, since their limits are no longer rounded to 1 ps: 10,034 in the
top's runs at SS (every scan flop) and 9,878 at FF, 1,950 and 1,911 in the
partition's.

``SI`` checks while ``SE`` is 0
-------------------------------

The kit's scan flop (``SDFHx*``, and ``SDFLx*`` on the falling edge) has two
sets of ``SI`` setup and hold checks. One pair is conditioned on
``adacond4`` (``D & SE``) and ``adacond5`` (``!D & SE``), the other has no
condition. The SDF gives limits to both. The unconditional limit is the
largest of the three in each of the 40,136 sets of the top's SS files, and at
FF in all but 7 (937.5 MHz) and 24 (1,066.7 MHz), where it falls short by at
most 0.002 and 0.02 ps. The flop reads ``SI`` only while ``SE`` is 1,
but the unconditional pair fires whatever ``SE`` is. In functional mode
``SI`` of the first flop after a lockup latch moves with the latch's clock,
which is another clock. At 937.5 MHz this is ``u_ahb.response_data[29]``,
the first ``clk`` flop of chain 0 after the lockup latch out of the ``hclk``
segment (its last flop is ``u_ahb.state[0]``), and the bench's AHB reads
moved it 1 to 5 ps inside the limits. The flop after every lockup latch
between two clocks (``hclk`` or ``tck`` to ``clk``) is in the same case.

The unconditional pair cannot simply be removed. A conditioned check acts
only when its condition holds at both of its events. An ``SI`` change in
shift followed by a change of ``D`` before the edge starts with one of
``adacond4`` or ``adacond5`` true and ends with the other true, so by the
letter of the conditions neither pair checks it. The check needed is "``SE``
is 1, whatever ``D`` is", which is neither condition of the SDF. The runs'
copies of the models therefore keep the unconditional pair and give it the
condition ``SE`` at both events, as they already gave the unconditional
``D`` pair the condition ``!SE``. The SDF's entries without ``COND`` still
annotate it, since such an entry applies to every check on the same pins,
while the entries under ``adacond4`` and ``adacond5`` do not match it. The
conditioned pairs stay as they are, with their own limits.

``make sdf-probe`` now drives ``SI`` of the probe flops on their own:

.. list-table::
   :header-rows: 1

   * - case (SS, FF)
     - ``flop_full``, the routed flop's checks
   * - ``SE`` 1, ``SI`` rises 20 and 8 ps before the edge, ``D`` steady
     - 2 violations (35 and 14 ps setup), unknown
   * - ``SE`` 1, ``SI`` as above, ``D`` falls 10 and 1 ps before the edge
     - 2 violations at SS, 1 at FF (the ``SE`` pair alone), unknown
   * - ``SE`` 0, ``SI`` as above
     - no violation, ``D`` taken

With ``D`` falling 10 ps before the edge at SS the ``adacond5`` check fires
as well, as if the simulator took the conditions at the delayed copies of the
pins that negative limits need. With ``D`` falling 1 ps before the edge at
FF only the unconditional pair catches the change, which shows why it must
stay. With the kit's own checks (the models of ``cb98d69``, run by hand) the
``SE`` 0 case gives a violation at both corners, as the TAP bench did.

Clamped delays
--------------

The 1,066.7 MHz partition's FF file holds six negative fast delays, all from
``C1`` to ``Y``: five conditional falling arcs of ``_09784_``
(``AOI322xp5_ASAP7_75t_L``, -0.055 to -0.678 ps) and one rising arc of
``_16072_`` (``OAI322xp33_ASAP7_75t_R``, -0.063 ps). The top's FF files hold
the same six in each partition, 24 in all, and none of the top's own cells.
At 1 ps the simulator rounded the three above -0.5 ps to 0 without counting
them, which gave 3 and 12. At 1 fs it counts all of them. The report now
also counts the negative delays of the run's value (min at FF, max at SS) in
the file itself, prints them, and fails when either count is not 0 or the
two differ::

    negative delays: 24 in the file's min values, 24 clamped to 0 by the simulator
    negative delay: u_bank0/_09784_ IOPATH C1 Y (8.152::18.393) (-0.678::17.516)))
    timed run shift-moorea_rob-ff/shift.log: FAIL (24 negative delays clamped)

``tdo`` at time 0
-----------------

Each bench set its inputs and each clock's first level at time 0. The
``tdo`` flop (``DFFASRHQNx1``) takes ``tck`` through an inverter, so ``tck``
passing from unknown to 0 at time 0 reached its ``CLK`` as a rising edge,
at 16 ps at FF and 29 ps at SS on layout I. Its ``RESETN`` is
``trst_n || test_mode``, and ``test_mode`` reaches the OR gate through the
input buffer and two hold buffers. ``RESETN`` rose from unknown to 1 at 29
and 59 ps, inside the removal limit of 17.3 and 33.2 ps. The kit's model
writes removal as ``$hold (posedge CLK, posedge RESETN)``, so the run
reported a hold violation. On layout H the same race went the other way.
Starting ``tck`` at 1 would move the edge to the rising-edge flops.

The benches now set every input at time 0 and give the clocks their first
level one period later: 10 ns in the shift and capture benches, 20 ns (one
``tck`` period) in the TAP bench. The TAP bench asserts the resets at
0.3 ns, while every clock is still unknown, and releases ``hresetn`` on a
falling edge of ``hclk`` and ``rst_n`` and ``trst_n`` on a falling edge of
``clk``, at 65 to 66 ns and so midway between two ``tck`` edges. Its
``trst_n`` pulse in the middle of a test is released on a falling edge of
``clk`` too. The zero-delay shift and TAP runs still pass at both grades.

The TAP bench's window
----------------------

The TAP run no longer leaves anything out before 61.3 ns; every violation
counts from time 0, the recovery and removal of the reset releases included.
With the new start no violation falls before the first AHB transfer. The
first stages of the synchronizers are let off only for the setup and hold
of their ``D`` pin, checked by the limit: a violation on such an instance is
set aside only when its kind and limit are those of one of the instance's
``D`` entries in the SDF. The removal of ``u_core_reset_sync.stage1``, which
the old runs at FF had set aside (limit 23 ps, at 60.389 ns), would now
count. These are the first stages on both layouts:

.. list-table::
   :header-rows: 1

   * - first stage
     - clock
     - ``D`` from
   * - ``u_ahb.u_request_sync.stage1``
     - ``clk``
     - AHB request (``hclk``)
   * - ``u_ahb.u_acknowledge_sync.stage1``
     - ``hclk``
     - acknowledge (``clk``)
   * - ``u_ahb.u_core_reset_sync.stage1``
     - ``hclk``
     - core reset (``clk``)
   * - ``u_ahb.u_ahb_reset_sync.stage1``
     - ``clk``
     - AHB reset (``hclk``)
   * - ``u_counters.u_enable_sync.stage1``
     - ``clk``
     - counter enable (``hclk``)
   * - ``u_mbist_control.u_tap_request_sync.stage1``
     - ``clk``
     - TAP request (``tck``)
   * - ``u_tap.u_status_sync.stage1[0]`` to ``[15]``
     - ``tck``
     - MBIST status (``clk``)
   * - ``u_core_reset_sync.stage1``, ``u_ahb_reset_sync.stage1``,
       ``u_mbist_control.u_tap_reset_sync.stage1``, ``u_tap.u_request_sync.stage1``
     - ``clk``, ``hclk``, ``clk``, ``tck``
     - tied high, cleared by ``rst_n``, ``hresetn``, ``trst_n`` and
       ``trst_n && rst_n``; their ``D`` never moves

In these runs only the first two had violations of ``D`` (6, 10 and 5 in the
TAP runs above, for example ``$setup`` of ``u_ahb.u_acknowledge_sync.stage1``
at 15,438.779 ns in the 1,066.7 MHz run at SS, limit 33.086 ps). The SDC bounds each of these crossings
by the faster clock's period instead of timing it against the capturing
edge, and the second stage takes up a first stage that goes metastable. The
SDC also leaves the reset releases without a hold check, so static timing
does not check their removal, and these runs do.

Unannotated wires
-----------------

The simulator took the SDF's values at the models' precision. At 1 ps it
left out the wires to an output port whose delays all round to 0 ps, a bus
counting as one port: a port is annotated whole when one of its bits has at
least 0.5 ps, and not at all otherwise. The SDF holds a delay for every one
of these wires (0.3 to 0.5 ps, from the port buffers to their pins). This
rule gives the simulator's count in every run:

.. list-table::
   :header-rows: 1

   * - file
     - wires not annotated at 1 ps
     - ports
   * - 937.5 MHz ``rob_bank``, SS and FF
     - 7
     - ``exception_slot``, ``exception_valid``, ``freelist_valid``,
       ``mbist_done``, ``mbist_fail``
   * - 937.5 MHz ``moorea_rob``, SS and FF
     - 24
     - ``dispatch_c0_ready``, ``dispatch_c1_ready``, ``dispatch_group``,
       ``freelist_c0_valid``, ``freelist_c1_valid``, ``freelist_retire_group``,
       ``freelist_retire_valid``, ``hreadyout``, ``hresp``, ``tdo``
   * - 1,066.7 MHz ``rob_bank``, SS and FF
     - 12 and 28
     - ``dispatch_ready``, ``freelist_valid``, ``mbist_fail``, ``window_base``,
       and at FF ``window_complete`` (its 0.500 ps bit at SS is 0.498 ps at FF)
   * - 1,066.7 MHz ``moorea_rob``, SS and FF
     - 17
     - ``dispatch_c0_ready``, ``dispatch_c1_ready``, ``freelist_c0_valid``,
       ``freelist_c1_valid``, ``freelist_c3_valid``, ``freelist_retire_group``,
       ``freelist_retire_valid``, ``hreadyout``

Removing one wire of a bus from the file showed it: without the 0.650 ps bit
of the partition's ``window_base`` the other six bits went unannotated as
well. The cell models are now compiled at 1 fs, the precision of the SDF's
three decimals, and every wire is annotated. The report no longer lets any
INTERCONNECT go unapplied, so none is left.

Bad inputs
----------

Each check that changed was seen to fail. The capture and shift bad inputs
are now made from the layout at hand, since both fixed ones named flops of
older layouts: the capture one had to be moved by hand on layout H, and the
shift one on layout I delayed a latch and a flop that no longer follow each
other, so every chain passed.

.. list-table::
   :header-rows: 1

   * - bad input
     - result at 937.5 and 1,066.7 MHz
   * - ``sdf_sim.py lockup-skew``: clocks of chain 0's first lockup latch and
       the flop after it 3 and 4.5 ns late (``scan_lockup_0_0`` with
       ``u_ahb.hrdata[4]`` on H, with ``u_ahb.acknowledge`` on I)
     - ``FAIL chain 0: ... the pattern arrives after 1255 cycles``, as
       predicted
   * - ``sdf_sim.py slow-path``: the wire into ``D`` of the first flop whose
       bit differs between the zero-delay runs with and without the capture
       pulse takes 1.5 periods (``scan_out_flop_0`` on both layouts)
     - ``FAIL chain 0: unload cycle 0 (flop 1255 from scan-in): timed 1,
       zero-delay 0``, the predicted bit and no other
   * - ``sdf_negative_delay.sed``: one fast delay of the partition's FF file
       at -0.25 ps
     - listed as a negative delay, run FAIL on the clamped count
   * - ``negative_limit_probe_no_si_check.sed``: ``flop_full`` without its
       unconditional ``SI`` entries
     - ``si-d-moves-ff ... flop_full: no violation reported, QN 0, SI taken``,
       probe FAIL
   * - the new report on the old runs at 937.5 MHz (by hand): models at
       1 ps, old bench start
     - FAIL on 24 INTERCONNECT not applied in the top's shift run at SS and
       both TAP runs, and on 1,455 and 25 violations in the TAP runs

The selftest's capture step now runs the real capture first, into the
selftest's folder, and needs it to pass. These steps were run by hand with
the same commands at both grades (a make file holding only the timed
simulation part of ``check-selftest``), not the whole selftest.

Not checked
-----------

* ``make sdf-sim`` at 1,066.7 MHz passes only once the two cells above are
  replaced; the FF runs are otherwise clean.
* The whole ``check-selftest`` and a clean checkout.
* The recovery and removal checks at the reset releases pass in these runs,
  half a clock period from the sampling edges; they were not swept.
* ``SDFL`` flops, whose models got the same change, are not in these
  netlists and not in the probe.
