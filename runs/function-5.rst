function-5: slot periods and the surviving mutants
==================================================

Release 1.0 ran the timing wheel at slot periods of 1, 2, 4, 12, 16 and 256
cycles only, and its mutants check left four survivors in the draw over all
modules and two in control logic. The bench now steps ``RATE_SLOT`` from 2 to
16 in ``+test=rate`` and has a case for three of the four survivors over all
modules. The RTL is that of release 1.0, unchanged.

The slot-period sweep holds every grant of eight rate-limited queues to the
wheel's slot rules, with 40 cycles allowed for the loop from a release to the
next park, which the rules leave open (the testbench guide gives the
derivation). A lone backlogged queue in every odd leaf word of every class
must be granted every two cycles, which sees a wrong word index in the
search that wraps to word 0. Twelve queues of bank 2 hold grant-table
entries whose deficits are charged across 2,048 units on the table's own
charge path and then read in full. Each was seen to fail on a fault in a
scratch copy of the RTL, as the testbench guide lists.

A check bound into every clock gate cell, that no gated clock rises while its
enable and ``scan_en`` are low, caught mutant 11 and an inverted test enable
in a scratch copy, in Verilator and in the simulator. The sign-off's design
check then failed with "fail bench/inside: 1 places where the bench reaches
inside the design: tb/sqs_gate_check.sv:19 bind ICGx1_ASAP7_75t_L", so the
check was taken out again (commit 85e8fd5) rather than leave CI failing.

The first full run took the workload run from 21 to 50 seconds. Verilator
evaluates ``&&`` around a pure function without the short cut, so the count
of a queue's held completions ran for every candidate completion in every
cycle. The hold is now tested first.

``signoff run signoff/sqs.toml`` with four CPUs: ``--only mutants`` before,
``--only coverage,mutants`` with the gate check in, and ``--only
design,bench,mutants`` on 85e8fd5:

::

   before   PASS  mutants      2 of 2 items passed, 784 s
   with it  PASS  coverage     3 of 3 items passed, 486 s
   with it  PASS  mutants      2 of 2 items passed, 945 s (survivors 26, 92)
   85e8fd5  PASS  design       14 of 14 items passed, 10 s
   85e8fd5  PASS  bench        16 of 16 items passed, 225 s
   85e8fd5  PASS  mutants      2 of 2 items passed, 931 s
            note: survivor 11 (all): rtl/sqs_clock_gate.sv:10: ... test_enable inverted at pin SE
            of u_apb_regs.g_counter[0].u_counter_gate.u_cell
            note: survivor 26 (all): rtl/ready_map.sv:111: bit 1 of the value after
            'release_above <= above_of(release_winner);' stuck at 0
            note: survivor 92 (control): rtl/queue_bank.sv:752: g_bank[3].u_queue_bank.modify_valid
            stuck at 1 as the condition of 'if (modify_valid) begin'

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 bench
     - function-5
   * - bench runs passing in Verilator
     - 12 of 12
     - 12 of 12
   * - bench cycles, all runs
     - 501,314
     - 530,585
   * - bench time, all runs, interleaved on one machine
     - 87.0 s
     - 99.8 s
   * - mutants caught, all modules
     - 26 of 30 (survivors 5, 11, 26, 30)
     - 28 of 30 (survivors 11, 26)
   * - mutants caught, control logic
     - 18 of 20 (survivors 92, 101)
     - 19 of 20 (survivor 92)
   * - lines and branches covered
     - 99.78%, 98.80% (function-4)
     - 99.78%, 98.80% (with the gate check, which covers no RTL)

Mutant 5 is caught by ``+test=class``, 30 by ``+test=grants`` and 101, the
release-queue turn of class 5, by the slot-period sweep in ``+test=rate``.
The bench times were taken with the gate check in, which cost no measurable
time.

Mutant 11 is not caught. It inverts the test enable of the gate of the
``DB_DROPPED`` counter, which then stays open, and the counter adds zero when
no event comes, so nothing changes at the ports.

Mutant 26 is not caught. It leaves bank 1 out of the round-robin mask of the
release arbiter for classes 2 and 3 after bank 0 has won. The order of
releases is free, and bank 0 cannot present a release in every cycle for
long, so bank 1 is only delayed by a few cycles and nothing at the ports
breaks a rule. A check would have to look at the arbiter, which is flattened
away in the netlists that the mutants and gate-level checks simulate.
Mutant 92 loads the commit stage's queue number in cycles without an
operation, which no output reads then, and was not looked into further.

Failed or not run
-----------------

In the simulator's four-state runs, ``+test=class`` now fails (three errors of
the work check at bank 3 of the bank-sharing case, whose timing moved behind
the new cases), and ``+test=apb +seed=3`` fails on two quiet deficit reads as
it did with the bench of release 1.0. The testbench guide gives the cause of
the first. The other ten runs pass there (run with the gate check still in).
The gate-level runs were not run, and neither was coverage without the gate
check. A release one slot early at slots of 2 to 16 cycles is not seen by the
sweep.
