Own checks on the top with the dense grid
=========================================

The top was routed again with the dense M7 to M9 grid (commit ``e7480b4``,
top record "Top static IR drop", attempt D), and its whole sign-off passed.
We then ran the project's own checks that read the top's files, at commit
``80e7068`` in the working build, with 4 threads: ``scan-sim-moorea_rob``,
``xcheck``, ``flat-timing``, ``check-targets`` and
``check-floorplan-routed``. The partition's files are unchanged from the
first own-check record, so ``scan-sim-rob_bank`` was not run again here. The
top's final DEF and netlist have SHA-256 digests beginning ``4a31fec17ed3``
and ``beba564074c7``.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scan-sim-moorea_rob``
     - PASS, 8 chains of 1,256 and 1,257 flops, each pattern after exactly
       its length (183 s to build)
   * - ``xcheck``
     - PASS on the RTL and on both final netlists, 74 control outputs known
       in each of 64 cycles after reset
   * - ``flat-timing``
     - PASS in all four modes
   * - ``check-floorplan-routed``
     - PASS, 0 failed, longest top hop 20.1 um, channels 6.16 and 9.45 to
       9.99 um, notch 24.99%
   * - ``check-targets``
     - FAIL on partition utilization alone (59.6%); every other item passes

Flat timing, from its output::

    FLAT func ss setup 44.8 ps hold 19.3 ps
    FLAT func ff setup 270.0 ps hold 5.1 ps
    FLAT func func_window_u_bank1 slack 167.2 ps
    FLAT func func_window_u_bank2 slack 287.0 ps
    FLAT func func_outputs_setup slack 115.5 ps
    FLAT shift ff setup 4674.3 ps hold 5.1 ps

The top's whole sign-off of the same layout gives setup +42.8 ps at SS and
hold +11.1 ps at FF, timing the partitions by their Liberty views. Flat
hold at FF is 6.0 ps below it, as on the earlier layout (3.4 against
9.3 ps), and flat setup is 2.0 ps above it.

The targets, from ``check-targets``::

    PASS slvt/overall: 2.6% of 68919 cells with 4 partitions are SLVT (at most 28%)
    FAIL utilization/partition: 59.6% of the 44.39 x 88.83 um core, cells and SRAMs (target 52% within 3 points)
    PASS ir/partition: 0.41% of the supply (share at most 0.6%)
    PASS ir/top: 1.66% of the supply (share at most 1.8%)
    PASS ir/total: 2.07% top and partition together (at most 2.4%)
    PASS sram_power/top: 2 SRAMs, the least at 3.13 mW (each at least 3.0 mW)
    PASS chains/top/hops: longest hop inside the level 20.1 um (chain 7 at flush_port_cause[2]$_DFF_P_) (at most 25)

The utilization miss and its three attempts are in the partition
utilization record.
