Release 1.5
===========

Release 1.5 is commit ``0157068``: release 1.4's levels of both grades and
revision 2 of the top (``2026-12-22_revision_2.rst``). Later commits add
documents and run records only.

Clean runs
----------

Each grade's ``make signoff`` ran from a clean clone of ``0157068`` with an
empty home folder, the two side by side with 4 threads each.

.. list-table::
   :header-rows: 1

   * - run
     - time
     - result
   * - ``make signoff``
     - 78 min
     - ``rob_bank``, ``moorea_rob`` and ``moorea_rob_rev2`` SIGNOFF PASS (30,
       31 and 32 checks); every own check of both tops passes
   * - ``make signoff GRADE=1066``
     - 81 min
     - ``rob_bank_1066``, ``moorea_rob_1066`` and ``moorea_rob_1066_rev2``
       SIGNOFF PASS; every own check of both tops passes

Both rebuilt release 1.4's final DEFs bit for bit (md5, first 12 digits:
``rob_bank.def`` ``2fafd56f4b9e`` and ``6_final.def`` ``92d41711e5a2`` at
937.5 MHz, ``2ef991cb9ffe`` and ``d1c540f3fa44`` at 1,066.7 MHz) and
revision 2's final DEFs as recorded in the working checkout
(``64b1c334a7f6`` and ``e817d0feb887``). The GDS files carry their writing
date, so they are compared by ``make rev2-gds-compare`` instead. The verdict
lines of the revision-2 levels are in ``signoff_moorea_rob_rev2.txt`` and
``signoff_moorea_rob_1066_rev2.txt``; those of release 1.4's levels are
unchanged from ``signoff_*.txt``.

Release bars
------------

``signoff run --release`` passed at all six levels in the working checkout
(3 threads each, two at a time): ``moorea_rob_rev2`` 35 min,
``moorea_rob_1066_rev2`` 34 min, ``moorea_rob`` 39 min, ``moorea_rob_1066``
38 min, ``rob_bank`` and ``rob_bank_1066`` 9 min each, every one SIGNOFF
PASS.

Hand-off
--------

``make rev2-run-handoff`` and ``make rev2-handoff-readback`` wrote and read
back revision 2's views at both grades, 20 of 20 each, with IDCODE
0x24D52001 in the test description and the used spare cells marked in the
spare listing.

Not run
-------

``make check-selftest`` was not run again as a whole at ``0157068``; its new
cases (the revised spare check, the layer comparison, the partition pin
without a setup group) were run on their own when they were written.
