function-4: one-cycle wheel slots
=================================

The last case of the rate run sets ``RATE_SLOT`` to 1 and parks eight queues
of classes 4 to 7 at interval 1. On the RTL of ce78834 each of them was
granted once, and the run stopped with "traffic did not drain". With slots
of one cycle the slot time was due in every cycle, every advance took the
wheel's sequencer for a drain start, and an append, which only starts in a
cycle without an advance, never started. The park queues held their parks
for good. With ``RATE_SLOT`` of 2 the appends took the cycles between
advances, which is why the other cases passed.

The fix in commit 4fa5e46 holds an advance for one cycle when the previous
cycle advanced and a park can be appended. That cycle counts as a held slot
period, so the park lands one slot further on and is never released early.
The interface and design specifications state the rule.

``signoff run signoff/sqs.toml --only lock,design,bench,mutants,coverage``
on 4fa5e46, under four CPUs:

::

   PASS  bench        16 of 16 items passed, 380 s
   PASS  coverage     3 of 3 items passed, 390 s
   PASS  mutants      2 of 2 items passed, 958 s

.. list-table::
   :header-rows: 1

   * - figure
     - function-3 (a0059dd)
     - function-4 (4fa5e46)
   * - bench runs passing
     - 12 of 12, before the one-cycle case
     - 12 of 12
   * - lines covered
     - 99.78% (1,348 of 1,351)
     - 99.78% (1,353 of 1,356)
   * - branches covered
     - 98.80% (493 of 499)
     - 98.80% (495 of 501)
   * - mutants caught, all modules
     - 26 of 30
     - 26 of 30 (at least 85% needed)
   * - mutants caught, control logic
     - 18 of 20
     - 18 of 20

The throughput figures did not change: two classes 1,000, one class 500,
idle latency 10 cycles, two queues 1,000, one queue 500 and rate limited 802
per mille. The four survivors over all modules are those of function-3. The
reference model has no cycle model of the wheel's sequencer and was not
changed. Slot periods between 2 and 16 cycles were not run.
