release-1.2: the release run
============================

Release 1.2 of ``sqs`` is the layout of release 1.1 with one functional
ECO. It was built in a clean clone of the repository, with build/ empty and
an empty HOME, at eight threads:

- ``make gds`` at commit 8d0a299 rebuilt the frozen design's database. Its
  final DEF equals that of run release-1.1 byte for byte.
- The clone was brought to commit 64fd181, which changes only the bench, its
  guide, documents and make rules, so make found the layout up to date, and
  ``make signoff-sqs SIGNOFF_FLAGS=--record`` signed off the frozen design
  (configuration ``sqs``).
- The clone was brought to commit ad68818, where ``make eco-layout`` built
  the ECO layout, and then to 58d4051, which adds only a run record. No
  input of the frozen configuration changed, so make found its stamp up to
  date, and ``make signoff SIGNOFF_FLAGS=--record`` signed off the ECO layout
  (configuration ``sqs_eco``) and ran the ECO's own equivalence and scan
  checks. ``make eco-handoff-readback`` wrote and read back the hand-off
  views of the ECO layout.

The release is the commit that adds this record. After 58d4051 only
documents, records, the pending list's text and the figures of
runs/signoff.csv changed. CI (.ci/run) passed on 58d4051 from a clean clone
with an empty HOME in 33 minutes on seven cores, beside the release run.

**The block is not signed off.** Both configurations give SIGNOFF OPEN: the
one check that fails is the rate-limited goal, which is on the pending list,
so ``signoff run --release`` was not run.

::

   SIGNOFF OPEN sqs (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN sqs_eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

Open items
----------

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - cause
   * - rate-limited grant rate (goal, both configurations)
     - 844 per mille (``sqs``) and 849 (``sqs_eco``), at least 1,000
     - The wheel holds its slot time for about one cycle in seven (review
       case S5, run bench-rate-3). This release does not change the wheel.
   * - hand-off read-back against the open timer (own check)
     - 8 of 24 comparisons over 2 ps, all pessimistic, at most 5.47 ps
     - The models come from the router's timer, whose delay calculation
       differs on slow transitions. Against that timer all 24 agree within
       0.41 ps.
   * - charge wait of the frozen design (own item)
     - ``test=charge_wait`` fails in all 24 rounds, last grant 97 to 100
       cycles after the completion, 78 allowed
     - The crossbar starts the wait count again for each queued charge.
       Fixed by the ECO, which passes the case.

The failures of release 1.1
---------------------------

Each of the three failing runs of release 1.1 is now a directed case of
``make test`` (``make bench-cases``), and the testbench guide gives its
cause with the decisive steps, cycle by cycle:

.. list-table::
   :header-rows: 1

   * - failure
     - what was wrong
     - cause
   * - quiet deficit of ``test=reset`` with the resets between clock edges
       run early (seed 5)
     - the bench
     - Its deficit range left out visits that find a queue with grants
       outstanding and S set, add a quantum and grant nothing, as the
       interface specification's visit rule says. The reference model,
       replayed on one queue's events, gives the block's value.
   * - quiet deficits of the four-state ``test=apb,seed=3``
     - the bench
     - The same range. The four-state traffic parted from Verilator's at
       three random draws in one expression, whose order the language
       leaves open. No unknown value was involved.
   * - grant after the first empty completion in the four-state
       ``test=class``
     - the bench, then the block
     - Two races around APB resets in the bench moved the traffic. The
       moved traffic then showed the block fault: each bank's crossbar
       started the wait count again for each charge queued behind the one
       taken, so a completion waited 16 cycles for each one ahead of it
       (67 to 71 cycles).

The ECO
-------

The fix is eco/bank_charge_age.patch: each charge queued behind the head of
a bank's queue keeps its own count from its entry, and the crossbar takes
it over, held to 12, when the head leaves. The specification states the
rule and bounds a completion's wait at 52 cycles. Three readings of the
change, each by a reader new to it, found five faults in its earlier forms
and in the derived figures, and none in the final RTL (design review,
Charge wait review). The reference and Murphi models leave bank
arbitration out, so they did not change.

``make eco-layout`` applies the patch to a copy of the sources, synthesizes
it, finds the changed and new registers by a register sweep of the
equivalence checker, builds only the missing gates on nets that the routed
database already carries, legalizes them with every other cell locked,
routes the touched nets incrementally, repairs hold on the endpoints that
the change took below the margin, and fills (run eco-2).

::

   make eco-equivalence:                  Verdict: EQUIVALENT (exit 0)
   make eco-equivalence-frozen-fails:     Verdict: NOT-EQUIVALENT (exit 1)
   make eco-scan-shift:                   coverage: 14313 of 14313 scan flops shift, PASS
   signoff frozen check:                  PASS, 7 of 7 items

.. list-table::
   :header-rows: 1

   * - figure of the frozen check
     - value
   * - cells added (gates, flops, hold buffers)
     - 736 (598, 120, 18)
   * - cells removed, resized, moved
     - 45, 0, 0
   * - nets rerouted
     - 2,341
   * - clock tree
     - unchanged but for the 120 new sinks on 43 existing leaves

The ECO layout's DEF from the clean clone equals that of run eco-2 byte for
byte.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release-1.1
     - release-1.2, ``sqs``
     - release-1.2, ``sqs_eco``
   * - cells after synthesis, registers
     - 75,226, 14,197
     - 75,226, 14,197
     - 75,548, 14,317
   * - utilization after routing, highest region density
     - 57.4%, 58.7%
     - 57.4%, 58.7%
     - 57.7%, 59.2%
   * - worst setup at SS, hold at FF (sign-off)
     - +3.6 ps, +7.4 ps
     - +3.6 ps, +7.4 ps
     - +3.3 ps, +7.4 ps
   * - clock insertion at SS, skew at SS and FF
     - 318.4 ps, 30.2 and 28.3 ps
     - 318.4 ps, 30.2 and 28.3 ps
     - 318.7 ps, 30.0 and 28.3 ps
   * - register file clock lead at SS and FF
     - 9.0 ps, 8.1 ps
     - 9.0 ps, 8.1 ps
     - 9.8 ps, 8.3 ps
   * - hold buffers, SLVT share
     - 4.95%, 8.6%
     - 4.95%, 8.6%
     - 4.93%, 8.5%
   * - static drop VDD, VSS, power on the workload
     - 1.27%, 1.05%, 173.7 mW
     - 1.27%, 1.05%, 173.7 mW
     - 1.27%, 1.05%, 173.9 mW
   * - router markers, DRC, LVS
     - none, clean, clean
     - none, clean, clean
     - none, clean, clean
   * - coverage of lines and branches
     - 99.78%, 98.80%
     - 99.78%, 98.80%
     - 99.78%, 98.83%
   * - mutants caught, all and control
     - 28 of 30, 19 of 20
     - 27 of 30, 19 of 20
     - 26 of 30, 19 of 20
   * - rate-limited grant rate, two rate codes
     - 844, not measured
     - 844, 681
     - 849, 679

Clock figures use the sign-off's extraction (make layout-checks
``CLOCK_PARASITICS=spef``). The insertion table of the integration notes
sets each sink group of the ECO layout beside release 1.1's: only the
ingress units and crossbar (120 new sinks, late arrivals 2.9 ps later at SS)
and the timing wheel, which shares leaves with them (3.2 ps), moved by more
than 0.5 ps.

Hand-off read-back
------------------

The reset budgets of the ECO layout's views are 430.41 ps (``rst_n``) and
867.45 ps (``presetn``) at SS, and 710.30 ps and 974.34 ps at FF. In the
router's timer all 24 port comparisons agree within 0.41 ps. In the
sign-off's timer 8 of 24 differ by more than 2 ps, at most 5.47 ps on grant
setup at SS, as in release 1.1, so ``make eco-handoff-readback`` exits 1
on that listed item. Excerpts are in excerpts/.

Weaknesses
----------

- Mutant 5 (a stuck index in the class engine's search) now survives in
  both configurations. The bench's race fixes in ``test=class`` moved the
  traffic that caught it in release 1.1. No better case was written.
- Mutant 6 of the ECO configuration, an age count in the ingress that never
  rises, survives the sign-off's twelve runs. ``test=charge_wait``, which
  ``make test`` runs on the ECO copy, would see it, but it is not among the
  twelve runs and was not run on the mutant.
- Mutant 11 survives the bench, and the project's scan shift check fails on
  it (run mutant-11-scan).
- Review row P5: the case never fills all eight park queues, and a
  sequencer without the round robin passes it. P1's 104-cycle bound is an
  allowance, not derived.
- The faults C1 and C4 of the charge wait review were shown only by the
  reader's model of one bank, and no bench case covers them.
- The bench's 64-cycle window for the fence and order flags has no bound in
  the specification to derive it from, because a doorbell's wait at its
  bank is not bounded there.
- Two scan endpoints of bank 0 are at 9.41 and 9.95 ps of hold in the
  flow's timing, under its 10 ps margin. The sign-off's hold stays +7.4 ps.
- The frozen check's except list names gates of the release-1.1 database,
  so a rebuild that changed that database would need the list again.
- The bench's twelve runs take about 100 s on a loaded machine, against the
  40 s that design.json gives.
