MBIST fault runs, status sweep and the top's mutant survivors
=============================================================

The two planted SRAM faults change the register-file model in all ten
instances at once, so no run showed that MBIST names the SRAM that fails,
and the bench read ``MBIST_STATUS`` only well after the end of a run. The
top's mutant draw showed both gaps: survivor 92 (the fail bits never set) and
survivor 97 (pass set one cycle after done) passed every run.

We gave the SRAM model bench hooks, compiled only with ``SRAM_FAULTS``. Each
instance registers with the package ``sram_faults`` under its path, counts
its writes and reads, and flips one bit of one word on its write or read port
while armed. The new extra bench of both levels defines ``SRAM_FAULTS`` and
has three runs: ``mbist_faults`` with the fault on the write side and on the
read side (each SRAM in turn, one start from AHB and one from the TAP, status
read from both, 640 writes and 640 reads per SRAM per run), and
``mbist_sweep`` (twelve runs with one AHB and one TAP status read each,
launched one ``clk`` cycle later in every run across the end). The model is
kept out of the top's mutant draw, as it already was at the partition, so
that the mutant runs simulate the hooks as written. The two patches of
``tests/faults`` follow the model's new read line. Nothing in ``rtl/``
changed.

Commands
--------

From the project's root::

    signoff run signoff/moorea_rob.toml --only mutants -j 4 --out build/signoff_bench_mutants         # before
    signoff run signoff/moorea_rob.toml --only design,bench,coverage -j 4 --out build/signoff_bench_top_dbc
    signoff run signoff/rob_bank.toml --only design,bench,coverage -j 4 --out build/signoff_bench_bank_dbc
    signoff run signoff/moorea_rob.toml --only mutants -j 4 --out build/signoff_bench_mutants_after
    signoff run signoff/rob_bank.toml --only mutants -j 4 --out build/signoff_bench_bank_mutants
    signoff run signoff/moorea_rob.toml --only faults -j 4 --out build/signoff_bench_top_faults
    signoff run signoff/rob_bank.toml --only faults -j 4 --out build/signoff_bench_bank_faults

Report lines
------------

Top, after the change::

    PASS  design       14 of 14 items passed, 14 s
    PASS  bench        17 of 17 items passed, 56 s
    PASS  coverage     3 of 3 items passed, 59 s
    coverage lines pass 99.103 % (at least 90), 773 of 780 covered
    coverage branches pass 98.592 % (at least 90), 350 of 355 covered
    PASS  mutants      3 of 3 items passed, 345 s
    all pass 90 % (at least 85), 27 of 30 caught (2 others proved equivalent, 1 set aside)
    control pass 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
    note: control: 80.0% by the design's own bench alone, which is what binds at a release
    PASS  faults       2 of 2 items passed, 93 s

Partition, after the change::

    PASS  bench        15 of 15 items passed, 62 s
    coverage lines pass 100 % (at least 90), 329 of 329 covered
    coverage branches pass 100 % (at least 90), 122 of 122 covered
    all pass 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
    control pass 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
    PASS  faults       2 of 2 items passed, 70 s

The extra runs at the top, from the coverage run (RTL, 1.0667 ns)::

    test=mbist_faults,sram_fault_side=write  BENCH PASS  37 us simulated, 1.8 s
    test=mbist_faults,sram_fault_side=read   BENCH PASS  37 us simulated, 1.8 s
    test=mbist_sweep                          BENCH PASS  16 us simulated, 0.8 s
    cycle 1123: MBIST run from AHB ends 784 clk cycles after its start
    cycle 15405: AHB reads 0001 0001 0001 0001 0001 0001 0006 0006 0006 0006 0006 0006
    cycle 15405: TAP reads 0001 0001 0001 0001 0001 0001 0006 0006 0006 0006 0006 0006

Survivors of the top's draw
---------------------------

.. list-table::
   :header-rows: 1

   * - mutant
     - place
     - before
     - after
   * - 9
     - bit 20 of the flush counter stuck at 0
     - survived
     - survived
   * - 19
     - core reset of the counters' enable synchronizer
     - survived
     - survived
   * - 23, now 22
     - exception flag beside its recorded flag in ``rob_bank_window``
     - survived
     - survived
   * - 92
     - ``busy`` stuck at 0 as the condition of the fail bits
     - survived
     - caught by ``mbist_faults`` (read side)
   * - 97
     - ``busy`` inverted as the condition of the pass bit
     - survived
     - caught by ``mbist_sweep``
   * - 99
     - ``element == LAST_ELEMENT`` stuck at 0 for the engine's element register
     - survived
     - survived, no input can observe it
   * - 104
     - the retire interlock of ``walk_issue_accept`` in ``rob_bank_release``
     - survived
     - survived, no input can reach it
   * - score
     -
     - 27 of 30, 16 of 20
     - 27 of 30, 18 of 20

Keeping the model out of the draw removed one caught mutant (17, a read
address bit of the model) and changed which clock-gate test pin was drawn
(20, proved equivalent, became 10, set aside), so most mutants between 10
and 32 of the first draw were renumbered by one (survivor 23 is now 22). The
control draw is unchanged. Mutants 92 and 97
had been checked beforehand on hand-made copies of ``rob_mbist_control``
with the same change: the fault runs reported ``MBIST_STATUS reads 2,
expected 12`` and the sweep ``AHB MBIST_STATUS 0002 in sweep trial 6``.

Mutant 99 makes the element register step from 5 to 6 at the last address
of the last element, while ``active`` and both enables fall as before.
``element`` is read only by ``descending``, ``last_address``,
``next_element`` and the comparison itself, and all of them feed only the
branch taken while ``active`` is 1. The only ways back to ``active`` are a
start, which loads ``element`` with 0 on the same edge, and reset, which
clears it. No output differs in any cycle, so no input sequence can show it.
The equivalence proof stays undecided, so the check counts it as a survivor.

Mutant 104 makes ``walk_issue_accept`` ignore a registered retire, which
matters only in a cycle with both a registered retire and a walk issue in
one partition. A retire decision needs ``flush_active`` low, and walk steps
are sent only in the sequencer's walk state, with ``flush_active`` high. The
first walk issue comes at least six cycles after the last retire (read,
report, walk, the partition's input register, queue and issue register),
and ``flush_active`` falls only after the drain has seen every partition's
``walk_busy`` low, which covers the queue, the issue register and the step
in release, and the hold-off after it. After a flush and after a core reset
a retire also needs a new draw. So the top never sends both, as the module's
header says, and no input sequence reaches the mutant.

Gate level
----------

Sign-off runs the extra bench only on the RTL. We built the bench with
``SRAM_FAULTS`` on the final netlists of the top and the partition
(``build/moorea_rob/final/6_final.v`` and ``build/rob_bank/final/rob_bank.v``)
in Verilator, with the kit's cell models, from a random start
(``+verilator+rand+reset+2``). The model's paths there are the RTL's
(``moorea_rob_tb.dut.u_bank2.u_sram1.u_macro``). All three runs passed::

    mbist_faults write  BENCH PASS  $finish at 37us; walltime 181.260 s
    mbist_faults read   BENCH PASS  $finish at 37us; walltime 183.239 s
    mbist_sweep         BENCH PASS  $finish at 16us; walltime 84.013 s

Not checked
-----------

* The netlists' low- and super-low-threshold cells were simulated with the
  regular cells' models, because the kit has Verilog models of the regular
  ones only, and the gate-level runs started from one random state, not
  from all ones.
* The extra bench does not count at a release, so the control score that
  binds there stays 16 of 20 (80%).
* The sweep's window is set for ``clk`` at 1.0667 ns. Another period moves
  the end out of it, and the run then fails rather than passing.
