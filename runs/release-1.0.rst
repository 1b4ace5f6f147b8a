release-1.0: the release run
============================

Release 1.0 of ``sqs`` was built from a clean checkout of commit 41664c4,
with build/ empty and an empty HOME: ``make gds`` with eight threads, then
``make signoff SIGNOFF_FLAGS=--record`` and ``make handoff``. The layout and
the hand-off views come from that commit. The project's own layout checks and
the hand-off read-back were run on the same layout at commit 2b405d3, whose
layout checks count their listed items as the floorplan check does. Nothing
that the flow reads changed between the two commits.

**The block is not signed off.** The sign-off gives SIGNOFF OPEN: every
check that failed is on the pending list, and ``signoff run --release`` was
not run, because items are open.

::

   SIGNOFF OPEN sqs (not signed off): 25 passed; open: power, ir, goals;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

Open items
----------

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - cause
   * - power, ir (sign-off)
     - the checks stop before they start
     - The locked register file power of 0.0 mW is refused with "must be a
       macro of the layout, with a power above zero", also by sign-off 1.6d.
       The project's drop check stands in: VDD 1.40%, VSS 1.10% against 3%.
   * - rate-limited grant rate (goal)
     - 802 per mille, at least 1,000
     - The engines' park credits and visits waiting behind wheel operations
       at the banks (review case S5, run bench-rate-2).
   * - utilization, region density (own checks)
     - 75.5%, 75.8%, at most 70%
     - The several-grants change grew the netlist by half on the outline
       frozen at 26,059 um2, and the locked die area allows no larger one.
   * - hand-off read-back (own check)
     - 5 of 23 comparisons over 2 ps
     - See below.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release-1.0
     - signoff-full-4
   * - cells after synthesis (sign-off's count)
     - 72,154
     - 72,464
   * - setup slack at SS, hold slack at FF (sign-off)
     - +82.5 ps, +2.7 ps
     - passed, not recorded
   * - router markers, DRC, LVS
     - 0, clean, clean
     - 3, clean, clean
   * - clock insertion at SS, skew at SS and FF
     - 305.6 ps, 38.2 ps, 35.5 ps
     - 304.4 ps, 26.5 ps, 24.5 ps
   * - register file clock lead at SS and FF
     - 13.3 ps, 14.9 ps
     - 10.3 ps, 14.1 ps
   * - hold buffers, SLVT share
     - 4.21% of cell area, 2.2% of cells
     - 4.43%, 2.1%
   * - static drop (own check), block power
     - VDD 1.40%, VSS 1.10%, 118.1 mW
     - VDD 1.07%, VSS 1.22%, 118.7 mW
   * - bench runs, lines, branches
     - 12 of 12, 99.78%, 98.80%
     - 11 of 12, not measured
   * - mutants caught, all and control
     - 26 of 30, 18 of 20
     - not measured
   * - gate-level runs
     - 24 of 24 items pass
     - mixed run failed

The bench figures are two classes 1,000, one class 500, two queues 1,000,
one queue 500 and rate limited 802 per mille, and an idle latency of 10
cycles. runs/signoff.csv holds the recorded figures of this run, and
excerpts/signoff_summary.txt and excerpts/layout_figures.txt hold the
report lines.

Hand-off views
--------------

``make handoff`` built every view (DEF, GDS, abstract, Liberty at SS and FF,
both netlists, SPEF at both corners and the two resolved SDC files). ``make
handoff-readback`` loaded them and compared the port paths through the
timing models with the routed block. 18 comparisons passed within 2 ps and
5 failed:

::

   FAIL SS doorbell setup: model 504.39, block 516.63, difference -12.24 ps
   FAIL SS apb_in hold: model -18.69, block -15.34, difference -3.35 ps
   FAIL SS reset setup: model 630.76, block 409.86, difference +220.90 ps
   FAIL FF doorbell setup: model 580.07, block 583.84, difference -3.77 ps
   FAIL FF reset setup: model 873.74, block 735.84, difference +137.90 ps

The reset rows are optimistic, as in run handoff-readback: the block bounds
``rst_n`` and ``presetn`` by a maximum delay that the model does not carry.
The doorbell setup rows and the APB input hold row are pessimistic, so a top
timed on the model keeps margin there. The model's worst doorbell setup path
ends at the ``db_valid`` pin, and the block's at a skid register of the
doorbell ingress. Why the model is 12.24 ps worse at SS was not found. The
netlists read back with their SDC files (setup +76.26 ps at SS in the
functional mode, hold +7.12 ps at FF in shift mode), the GDS outline equals
the abstract's, and ``make handoff-readback-fails`` showed the comparison
failing on a model of the wrong corner and a GDS of another outline.

Repeat at the tag
-----------------

``make signoff``, without ``--record``, was run again from a clean checkout
of 2263028, the commit tagged v1.0, with the same thread count (run
release-1.0-repeat). Its synthesized netlist and routed DEF equal those of
release-1.0, and it gives the same verdict with the record check passing
against runs/signoff.csv. The project's layout and drop checks pass with
their two listed items, and ``make signoff`` exits 0.

::

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF OPEN sqs (not signed off): 26 passed; open: power, ir, goals;
   not applicable: frozen, antenna, rebuilt, levels, faults
   0 checks failed, 2 more listed as open in the pending list

CI (``.ci/run``) passed on the same commit from a clean clone with an empty
HOME in 23 minutes on seven cores.

Not run
-------

``signoff run --release`` was not run, since items are open. Slot periods
of 2 to 16 cycles in the wheel and the flat timing of two copies of the
block at a top were not run.
