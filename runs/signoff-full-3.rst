signoff-full-3: run of record
=============================

The third whole sign-off run (``make signoff``, out folder full3, with
``--record``) read the layout of the committed flow at 4e176bb: pins kept
1 um from the die's corners, and no dont_touch on port buffers. The flow took
about 6 minutes from the floorplan to GDS and the sign-off about 25.

::

   SIGNOFF FAIL sqs (not signed off): 22 passed; failed: electrical, record;
   open: routing, ir, drc, lvs, goals

The two failed checks fail only because two rows of the pending list had
nothing left under them: the ``rst_n`` port buffer now stays through repair,
and the run wrote the first row set of runs/signoff.csv. Both rows were taken
out. The equivalence, RTL, structure and crossings checks pass again.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-full-1
     - signoff-full-3
   * - setup slack, func, SS
     - +130.5 ps
     - +114.9 ps
   * - hold slack, func, FF
     - +4.4 ps
     - +4.7 ps
   * - router markers
     - 2,726
     - 2,756
   * - DRC markers judged
     - 95
     - 87
   * - LVS shorts
     - 8
     - 9
   * - clk insertion, SS
     - 265.3 ps
     - 267.2 ps
   * - clk skew, SS and FF
     - 29.7 and 27.4 ps
     - 28.9 and 26.0 ps
   * - macro clock lead, SS
     - 17.6 ps
     - 15.2 ps
   * - hold buffers, SLVT share
     - 3.11%, 1.6%
     - 3.10%, 1.3%

The project's layout checks, run by the same ``make signoff`` on the
sign-off's SPEF, pass but for the macro lead at SS, which stays listed.
