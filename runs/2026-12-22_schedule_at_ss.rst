Clock schedule at SS
====================

The partition's at-speed maximum budgets count the clock schedule's 20 ps,
the offset at FF by which the top's tree clocks the partitions' registers
ahead of the top's reference register. Setup is timed at SS, where the same
trees put the partitions a few ps further ahead. We measured how much
further, and what the paths into and out of the partitions keep at SS, on
release 1.4's layouts L (937.5 MHz) and M (1,066.7 MHz) at ``bdbf993``.
Nothing in the design, the constraints or the layouts was changed.

What was run
------------

Flat timing gained two reports at ``f22e475``. For each partition it prints
the offset at SS and FF, the reference register's midway clock arrival less
the mean midway arrival at the partition's registers. For every partition
pin it times the worst path through the pin at SS, writes it to
``<mode>_partition_setup.rpt`` and prints the least slack of each input and
output group of the partition SDC. A pin in no group fails the mode.

``make flat-timing`` and ``make flat-timing GRADE=1066`` ran on copies of the
release's final netlists and parasitics of both levels, with 4 threads. All
four modes took 11.4 s on L and 11.3 s on M. Every line and report that
flat timing gave before is the same as in the release's own flat timing,
and the hold contract passes as it did (feed-through 16.3 ps and 21.5 ps
over its budget). The functional, capture and MBIST modes give the same
figures, and shift keeps more than 4.4 ns at every group. Lines of the
functional mode on M::

    FLAT func schedule u_bank0 ss 26.6 ps ff 25.2 ps ahead of u_counters.dispatched_count[9]$_DFFE_PP_/CLK
    FLAT func schedule u_bank2 ss 22.7 ps ff 21.6 ps ahead of u_counters.dispatched_count[9]$_DFFE_PP_/CLK
    FLAT func setup_inputs writeback_inputs 48.8 ps at u_bank2/writeback_p2[63]
    FLAT func setup_outputs dispatch_outputs 49.2 ps at u_bank2/freelist_preg0[4]
    FLAT func setup untimed 4, first u_bank0/scan_en
    FLAT func setup unconnected 16, first u_bank0/test_mode

The untimed pins are ``scan_en``, held by case analysis (eight pins in shift
and capture, where ``core_reset`` is held too). The unconnected ones are the
four ``test_mode`` pins, which the partition does not read, and
``window_base[4]`` to ``window_base[6]`` of each partition, which the top
does not read.

Offsets
-------

.. list-table::
   :header-rows: 1

   * - partition
     - L, FF
     - L, SS
     - M, FF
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

The FF offsets and those of M at SS are the figures of the record "Clock
schedule at the partition boundary" (Layouts L and M). L's SS offsets read
0.2 ps more here than there (19.8 to 24.0 ps).

What the paths keep
-------------------

Least SS setup slack by group of the partition SDC. The last column is the
SS offset of the pin's partition less the 20 ps that the budgets count,
which the inputs lose and the outputs gain against their budgets.

.. list-table::
   :header-rows: 1

   * - grade
     - group
     - least SS setup slack
     - pin
     - difference
   * - L
     - ``dispatch_inputs``
     - 152.3 ps
     - ``u_bank2/dispatch_valid``
     - 0.0 ps taken
   * - L
     - ``writeback_inputs``
     - 96.6 ps
     - ``u_bank2/writeback_p0[45]``
     - 0.0 ps taken
   * - L
     - ``top_inputs``
     - 108.9 ps
     - ``u_bank2/retire_group[2]``
     - 0.0 ps taken
   * - L
     - ``scan_inputs``
     - 96.8 ps
     - ``u_bank2/scan_in[0]``, from ``u_bank1``
     - none
   * - L
     - ``dispatch_outputs``
     - 99.4 ps
     - ``u_bank2/freelist_preg1[6]``
     - 0.0 ps given
   * - L
     - ``window_outputs``
     - 219.2 ps
     - ``u_bank0/window_base[0]``
     - 4.2 ps given
   * - L
     - ``top_outputs``
     - 463.6 ps
     - ``u_bank1/exception_address[0]``
     - 0.8 ps given
   * - L
     - ``scan_outputs``
     - 96.8 ps
     - ``u_bank1/scan_out[0]``, to ``u_bank2``
     - none
   * - M
     - ``dispatch_inputs``
     - 67.4 ps
     - ``u_bank2/dispatch_uop1[62]``
     - 2.7 ps taken
   * - M
     - ``writeback_inputs``
     - 48.8 ps
     - ``u_bank2/writeback_p2[63]``
     - 2.7 ps taken
   * - M
     - ``top_inputs``
     - 57.5 ps
     - ``u_bank2/retire_group[1]``
     - 2.7 ps taken
   * - M
     - ``scan_inputs``
     - 68.8 ps
     - ``u_bank2/scan_in[3]``, from ``u_bank1``
     - none
   * - M
     - ``dispatch_outputs``
     - 49.2 ps
     - ``u_bank2/freelist_preg0[4]``
     - 2.7 ps given
   * - M
     - ``window_outputs``
     - 123.9 ps
     - ``u_bank1/window_base[0]``
     - 2.7 ps given
   * - M
     - ``top_outputs``
     - 210.6 ps
     - ``u_bank1/mbist_done``
     - 2.7 ps given
   * - M
     - ``scan_outputs``
     - 68.8 ps
     - ``u_bank1/scan_out[3]``, to ``u_bank2``
     - none

Every group's least input pin is on ``u_bank2``, the partition that lies
least ahead, so the difference takes 0.0 ps there on L and 2.7 ps on M.
The largest difference is at ``u_bank0``, 4.2 ps on L and 6.6 ps on M, and
the least input paths there keep 139.1 ps (``scan_in[0]``, from the top's
lockup latch) and 56.3 ps (``writeback_p1[63]``). The least scan paths run
from one partition's lockup latch to the next partition, so the schedule
moves both ends. The difference is small against every margin, and the
budgets stay with the FF figure.

Not checked
-----------

- Setup through the partition pins at FF, and hold through them beyond the
  existing hold contract.
- The cause of the 0.2 ps by which L's SS offsets differ from the earlier
  record's.
- Each pin keeps only its worst path, so a group's second path through the
  same pin is not seen.
- The top's and the partition's sign-off were not run again, nor the rest
  of ``make signoff``. Of ``make check-selftest`` only the new bad input
  was run (the partition SDC without its window output group, which fails
  with 156 pins in no group).
- The offsets at SS with the schedule moved 8 ps either way.
