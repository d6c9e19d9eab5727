Partition sign-off, first and second whole runs
===============================================

First whole run (23 minutes): FAIL on structure, electrical, sdc, gatesim,
mutants and record.

- structure: ``test_mode`` is an unread input of the partition. Nothing
  inside it reads ``test_mode`` (its scan flops and clock gates use
  ``scan_en``), so it is listed under ``[[allow]]`` with that reason.
- electrical: the lockup latches drove ``scan_out`` directly. Stitching now
  adds a port buffer after each latch.
- sdc: ``scan_out`` had an output delay of 0 outside shift. It is now 200 ps,
  because the latch opens on the falling edge: 1,066.7 - 32 - 533 - 300.
- gatesim: from random and all-ones starts the top's window-index assertion
  fired at the first edge, before the two-edge reset reached the registers.
  The reset synchronizers now assert at once and release on the clock
  (commit ``c358d98``).

Second whole run, recorded in ``runs/signoff.csv`` (25 minutes): every check
passes or is not applicable except mutants.

::

    FAIL  mutants      1 of 2 items passed
            fail all: 73.333 % (at least 85), 22 of 30 caught
    control_mutants_percent 90.0   lines_percent 100.0   branches_percent 100.0
    setup_slack_ns 0.041993   hold_slack_ns 0.012592   ir_drop_pct 0.407
    drc_violations 0   router_violations 0   utilisation_pct 60.3
    clock_skew_ns 0.0198   port_skew_ns 0.0108   power_mw 13.71 (SRAMs 9.93)
    SIGNOFF FAIL rob_bank (not signed off)

The mutant survivors sit in the status take enables, the window's exception
shifter, the release's free-list register, the engine's done flag and the
SRAM write gate's test enable. They are listed in ``signoff/pending`` until
the bench catches them.

Third whole run, after the bench caught the survivors (commit ``8ff93e5``,
recorded, 22.5 minutes): every check passes.

::

    PASS  mutants      2 of 2 items passed     (86.7% of 30, 90% of 20 in control)
    PASS  faults       2 of 2 items passed     (SRAM stuck bit, SRAM read-through)
    PASS  gatesim      24 of 24 items passed
    PASS  slack        69 of 69 items passed   setup +42.0 ps (SS), hold +12.6 ps (FF)
    PASS  ir           2 of 2 items passed     0.41% against 0.6%
    PASS  drc          3 of 3 items passed     0 markers
    SIGNOFF PASS rob_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, record

The full list of the run's verdict lines is in ``signoff_rob_bank.txt``.
