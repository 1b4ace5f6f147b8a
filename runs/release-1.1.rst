release-1.1: the release run
============================

Release 1.1 of ``sqs`` was built from a clean clone of commit 0f527ea with
build/ empty and an empty HOME: ``make gds`` with eight threads. The clone
was then brought to commit 0e7573c, which changes only the bench, its guide
and documents, so make found the layout up to date, and ``make signoff
SIGNOFF_FLAGS=--record`` and ``make handoff handoff-readback`` ran there.
The tag v1.1 marks the commit that adds this record. Between 0e7573c and
the tag only documents, records and the pending list's figures changed.

**The block is not signed off.** The sign-off gives SIGNOFF OPEN: one goal,
the rate-limited grant rate, fails and is on the pending list, so
``signoff run --release`` was not run.

::

   SIGNOFF OPEN sqs (not signed off): 27 passed; open: goals; not applicable:
   frozen, antenna, rebuilt, levels, faults, record

The project's own layout checks pass with nothing listed (``make signoff``
exits 0). CI (.ci/run) passed on commit 0e7573c from a clean clone with an
empty HOME in 26 minutes on seven cores, beside the release run.

Open items
----------

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - cause
   * - rate-limited grant rate (goal)
     - 844 per mille, at least 1,000
     - The wheel holds its slot time for about one cycle in seven (review
       case S5, run bench-rate-3).
   * - hand-off read-back against the open timer (own check)
     - 8 of 24 comparisons over 2 ps, all pessimistic, at most 5.5 ps
     - The models come from the router's timer, whose delay calculation
       differs on slow transitions. Against that timer all 24 agree within
       0.4 ps (see signoff-full-5).

Weaknesses that no failing check shows: the bench's clock gate assertion
can't run, because the sign-off refuses a bench that reaches inside the
design, so mutant 11 (a clock gate's inverted test enable) survives; a
deficit check of ``test=reset`` failed on two queues (-56 and -57 against
-64) when the new reset case ran earlier in the run, and the cause was not
found (testbench guide); review rows P1, P2 and P5 have no covering case;
the four-state runs of ``test=class`` and ``test=apb,seed=3`` fail in the
simulator of tools/ (run function-5).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release-1.0
     - release-1.1
   * - cells after synthesis (sign-off's count)
     - 72,154
     - 75,226
   * - die area, starting utilization
     - 26,059 um2, 69.7%
     - 34,795 um2, 52.9%
   * - utilization after routing, highest region density
     - 75.5%, 75.8%
     - 57.4%, 58.7%
   * - setup at SS between registers, worst setup, hold at FF (sign-off)
     - +82.5 ps, +82.5 ps, +2.7 ps
     - +64.9 ps, +3.6 ps (``rst_n`` to ``cpl_ready``), +7.4 ps
   * - clock insertion at SS, skew at SS and FF
     - 305.6 ps, 38.2 and 35.5 ps
     - 318.4 ps, 30.2 and 28.3 ps
   * - register file clock lead at SS and FF
     - 13.3 ps, 14.9 ps
     - 9.0 ps, 8.1 ps
   * - hold buffers, SLVT share
     - 4.21%, 2.2%
     - 4.95%, 8.6%
   * - static drop VDD, VSS (sign-off)
     - not run
     - 1.27%, 1.05%
   * - power on the workload (sign-off)
     - not run
     - 173.7 mW
   * - router markers, DRC, LVS
     - none, clean, clean
     - none, clean, clean
   * - coverage, mutants
     - 99.78% and 98.80%, 26 of 30 and 18 of 20
     - 99.78% and 98.80%, 28 of 30 and 19 of 20
   * - bench runs on RTL, gate-level runs
     - 12 of 12, 24 of 24
     - 12 of 12, 24 of 24
   * - rate-limited grant rate
     - 802
     - 844

Clock figures use the sign-off's extraction (``make layout-checks
CLOCK_PARASITICS=spef``). The worst setup path now runs from ``rst_n``
through the reset synchronizer's clear to ``cpl_ready``, which review row
P6 cut with the reset. It meets its budget by 3.6 ps.

Hand-off read-back
------------------

The reset budgets of the views are 430.58 ps (``rst_n``) and 867.45 ps
(``presetn``) at SS, and 710.39 ps and 974.34 ps at FF. The read-back holds
the top's arrival at the block's pins to them and matches the block's own
bound within 0.01 ps in the router's timer. ``make handoff-readback-fails``
failed on the wrong corner's model and on a GDS with another outline, as it
must. Excerpts are in excerpts/handoff_compare.txt.
