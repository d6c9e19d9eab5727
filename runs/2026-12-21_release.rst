Release bars
============

``signoff run --release`` applies the release bars, under which nothing may
be open and an extra bench does not count toward coverage or mutants. Both
levels ran it on the final layouts (layout E) at commit ``cb37d21`` and
again at ``a009b2e``, the release, each with 4 threads, in a build of its
own. Both commits gave the same verdicts.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - what the release bars changed
   * - ``rob_bank``
     - SIGNOFF PASS, 29 checks
     - coverage 100% and 100% by the design's own bench alone; mutants 26
       of 30 and 18 of 20
   * - ``moorea_rob``
     - SIGNOFF PASS, 30 checks
     - coverage 99.1% and 98.6% by the design's own bench alone; mutants 27
       of 30 and 16 of 20, since the MBIST fault runs of the extra bench do
       not count (18 of 20 with them)

A first release run of the partition, started beside the run that recorded
the new figures, failed only its record check (cell area 1,738.3 against
the old 1,789.9 um2), because it compared with the figures of layout F.
It passed once ``runs/signoff.csv`` held layout E's figures.

The project's own open item, the partition utilization target, is not a
sign-off check, so the release bars do not see it. It stays open in
``signoff/pending``.
