function-3: bench, coverage and mutants with the model-checked rules
=====================================================================

The bench was brought to the interface specification as changed for model
findings M3 and M4 and run on the bank that follows them (RTL of ce78834).
``signoff run signoff/sqs.toml --only bench,mutants,coverage`` was run three
times under four CPUs: function-1 on 078a06e, function-2 on 2a7d9da and
function-3 on a0059dd. Only function-3 is recorded here in full.

::

   PASS  bench        16 of 16 items passed, 316 s
   PASS  coverage     3 of 3 items passed, 324 s
   PASS  mutants      2 of 2 items passed, 893 s

.. list-table::
   :header-rows: 1

   * - figure
     - function-1
     - function-2
     - function-3
   * - bench runs passing
     - 12 of 12
     - 12 of 12
     - 12 of 12
   * - lines covered
     - 99.48% (1,344 of 1,351)
     - 99.48% (1,344 of 1,351)
     - 99.78% (1,348 of 1,351)
   * - branches covered
     - 98.20% (490 of 499)
     - 98.20% (490 of 499)
     - 98.80% (493 of 499)
   * - mutants caught, all modules
     - 25 of 30
     - 26 of 30
     - 26 of 30
   * - mutants caught, control logic
     - 18 of 20
     - 18 of 20
     - 18 of 20

The throughput figures are those of the reviewed rules but for the
rate-limited one: two classes 1,000, one class 500, idle latency 10 cycles,
two queues 1,000, one queue 500 and rate limited 802 per mille (800 before).

Function-1 failed on the pending rows of the bench and coverage, which no
longer named a failure, and left mutants open at 25 of 30, below 26. The rate run's case of two rate codes parking side by
side catches the wheel's pairing mutant that survived there. Function-2 left
the answer-dropping path of the register file and the cut of a held reach to
508 slots unreached, and function-3 adds stimuli for both.

Four mutants survive over all modules. The test enable of a clock gate
inverted keeps the gate open, which only costs power, and no output can show
it. A bit of a word index stuck in the leaf search of class 1, a bit of the
release arbiter's round-robin mask of classes 2 and 3, and bit 11 of the
deficit of grant-table entry 9 of bank 2 on the charge path that skips the
pipeline were not caught: a case with nine holders of bank 2 and a queue
driven to -2,400 in entry 9 did not catch the last one either, because the
bench's deficit range after visits it cannot see is too wide.

Still unreached: the answer-dropping branch of the DECODE state, the default
state of the register file, and the deficit's floor of -16,384 and ceiling
of 16,383 in the bank, which legal traffic reaches only after hundreds of
grants of one queue that charge far more or far less than its quantum.

After function-3 a last case was added to the rate run, with slots of one
cycle, which the RTL fails: no park is ever appended while the slot time
advances every cycle. The run is listed as a failure, and coverage and
mutants are not measured while it fails. The gate-level runs were not done.

The fault is fixed, and the runs are repeated, in function-4.
