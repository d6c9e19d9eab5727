Scan, TAP and MBIST on the final netlists
=========================================

These runs simulate the final netlists of layout E, the top's ``6_final.v``
(sha256 ``27b583b8114c``) with the partition's ``rob_bank.v``
(``c391871e579e``) in all four partition instances, at commit ``cb37d21``.
Every run is a zero-delay functional simulation with the kit's cell
models. No simulation with unit delays or SDF was run.

.. list-table::
   :header-rows: 1

   * - run
     - netlists
     - start state
   * - ``make scan-sim-rob_bank``
     - the partition's final netlist
     - random
   * - ``make scan-sim-moorea_rob``
     - both final netlists
     - random
   * - ``make tap-sim``
     - both final netlists and the SRAM model
     - every register at X, four states
   * - ``make mbist-faults-final``
     - both final netlists, the SRAM model with its fault hooks, the bench
     - random seeds 1, 2 and 3, and all ones
   * - sign-off ``gatesim``, ``final/*`` items
     - the level's netlist that sign-off writes from its DEF, the other level
       as RTL
     - random seeds 1, 2 and 3, and all ones
   * - sign-off ``gatesim``, ``synth/*`` items
     - the level's synthesized netlist, the other level as RTL
     - as above
   * - sign-off ``bench``, ``coverage``, ``mutants``
     - RTL
     - reset

Scan shift
----------

Each chain is shifted with a random pattern, and every pattern must come
out after exactly the chain's length, with the inversion that the chain
file states. A pattern one cycle early or late, a chain with an extra
inverter and a chain file whose stated length disagrees with its element
list each fail in ``check-selftest``::

    PASS chain 0: 244 flops, true, as chains.json states; the pattern arrives after exactly 244 shift cycles
    PASS chain 7: 243 flops, inverted, as chains.json states; the pattern arrives after exactly 243 shift cycles
    scan shift rob_bank: 8 passed, 0 failed (build 2 s, 340 cycles at 100 MHz in 0 s)
    PASS chain 0: 1256 flops, true, as chains.json states; the pattern arrives after exactly 1256 shift cycles
    PASS chain 7: 1257 flops, inverted, as chains.json states; the pattern arrives after exactly 1257 shift cycles
    scan shift moorea_rob: 8 passed, 0 failed (build 3 s, 1353 cycles at 100 MHz in 0 s)

Partition segments 0 to 5 hold 244 flops and 6 and 7 hold 243, so 6 and 7
invert (every scan flop of the kit has only an inverted output). The top's
chains 0 to 6 hold 1,256 flops and chain 7 holds 1,257 and inverts.

TAP access
----------

``make tap-sim`` drives only the TAP, AHB, clocks and resets of the final
netlists and checks each answer against the interface page. It selects
BYPASS before each reset, so a reset must bring IDCODE back::

    TAP PASS trst_n reset: data register scan without an instruction scan reads 14d52001, expected 14d52001
    TAP PASS instruction capture: 0001, expected 0001
    TAP PASS BYPASS: every one of 13 codes shifts a5c3 out as 4b86, one stage that captures 0
    TAP PASS five TMS ones from Shift-DR: BYPASS shifts ff out as fe, expected fe, then IDCODE reads 14d52001
    TAP PASS five TMS ones from Shift-IR: through Update-IR with 1111 shifted in, IDCODE reads 14d52001
    TAP PASS trst_n with BYPASS selected: BYPASS shifts ff out as fe, expected fe, then IDCODE reads 14d52001
    TAP PASS MBIST from the TAP: TAP reads 000e, expected 000e (done, pass, source TAP, no SRAM failed)
    TAP PASS MBIST from AHB: AHB reads 0006, expected 0006 (done, pass, source AHB, no SRAM failed)
    TAP PASS instruction capture on every instruction scan: 21 of 21 scans shifted out 0001
    TAP SUMMARY PASS: 35 checks in 16.35 us

Sign-off's ``gatesim`` runs the bench's ``tap``, ``reset_tap``,
``mbist_tap`` and ``mbist_ahb`` runs on each level's final netlist as well
(top run of ``make signoff``, 24 of 24 items).

MBIST
-----

In ``tap-sim`` every SRAM sees exactly the 640 writes and 640 reads of
March C- (five write and five read elements over 128 words) in each run,
counted at the macro's pins from the start to done, once for the run from
the TAP and once for the run from AHB::

    TAP PASS SRAM tap_final_tb.dut.u_bank0.u_sram0.u_macro.access_count: 640 writes and 640 reads in the run, expected 640 and 640
    TAP PASS SRAM tap_final_tb.dut.u_pc_store.u_macro.access_count: 640 writes and 640 reads in the run, expected 640 and 640
    TAP PASS SRAMs counted: 20 reports of 10 macros in two runs

``make mbist-faults-final`` runs the bench's per-SRAM fault runs on the
same netlists. The SRAM stays a behavioral model in the final netlist, so
its fault hook reaches each instance by its path. Each of the ten SRAMs is
failed in turn on its write port and then on its read port, MBIST is
started once from AHB and once from the TAP, and the status read from both
must show the pass bit at 0 and exactly that SRAM's fail bit::

    cycle 1548: write fault in u_bank0.u_sram0, start from AHB
    STATUS cycle 2369: AHB reads 0012 (done, fail, started from AHB, fail bits 0000000001)
    STATUS cycle 2936: TAP reads 0012 (done, fail, started from AHB, fail bits 0000000001)
    cycle 26407: write fault in u_pc_store, start from AHB
    STATUS cycle 27226: AHB reads 1002 (done, fail, started from AHB, fail bits 0100000000)
    STATUS cycle 27795: TAP reads 1002 (done, fail, started from AHB, fail bits 0100000000)
    MBIST write, start 1: PASS
    MBIST read, start 1: PASS
    MBIST sweep, start 1: PASS
    MBIST fault runs on the final netlists: PASS

The twelve runs (three runs from four start states) took 10 s. The sweep
reads the status from AHB and the TAP at every ``clk`` cycle around the end
of a run, and a read that shows done without pass fails it.
``check-selftest`` ties one partition's ``mbist_fail[1]`` output to 0 in a
copy of the netlist, and the fault runs then fail.

Not checked
-----------

* No run has delays, so these runs show function, not timing, which
  sign-off and flat timing cover.
* Sign-off's gate-level runs use the netlist it writes from each DEF; our
  runs use the flow's netlist of the same database. The two were not
  compared.
* ``tap-sim`` starts from one seed and does not stop ``tck``; ``reset_tap``
  does that at RTL and in sign-off's gate-level runs.
* The scan simulation checks shift only, not capture.
