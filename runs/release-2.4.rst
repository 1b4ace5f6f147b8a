release-2.4: release 2.3's layout, signed off with the charge own-count case
============================================================================

Release 2.4 is release 2.3's RTL, constraints and layout (built from commit
385348d) with one more directed case, ``charge_own_count``, in the
testbench of directed cases and in the sign-off's second bench. No input of
the layout changed: the commits after 385348d touch the testbench, the
sign-off configuration, tb/pending, documents and the order of the
unknown-value check in the Makefile, and make found the final database and
GDS up to date.

The mutant figure
-----------------

The whole sign-off of release 2.3 (run release-2.3) failed one check: the
mutant check caught 25 of the 30 mutants drawn over all modules, against the
26 needed, with survivors 6, 12, 19, 25 and 26. Each survivor was run by
hand on the mutated bench that the sign-off had built (tb/README.rst,
Mutants, gives what each did).

Mutant 6 stops the count of the last place of bank 6's completion queue. A
charge that waits in that place while the head waits for its 16 cycles
reaches the head with a count below 12, and then waits up to 12 cycles more
before the crossbar puts it ahead of visits. The specification (Rules that
keep wakeups and queues from being lost) gives every queued charge its own
count from its entry, so a charge's wait from its entry must not depend on
its place in the queue.

Two tests were tried:

- ``charge_burst`` run in each of the eight banks in turn, with a check that
  every bank's latest second grant comes within 4 cycles of the fastest
  bank's. On the sources every bank gave 64 cycles and the mutant gave 79 in
  banks 6 and 7. The figure turned out to depend on the state that the cases
  before it left: with a core reset before each bank, the sources gave 64
  and 79 in turn (a charge taken one cycle later misses a round of the
  class's leaf search, 15 cycles). The check was not kept.
- ``charge_own_count``, kept. In each bank, two backlogged queues of the bank
  take every cycle with their visits, and two fenced queues of the bank, in
  classes 4 and 5, each hold one grant. The first fenced completion is let
  go, then the second 0 to 3 cycles later, so that it enters the bank's
  queue in the second to the fourth place. The time from the second
  completion's move on the link to its queue's second grant must not differ
  by more than 3 cycles over the four placements. On the sources it is 36
  to 38 cycles in every bank. On the mutated bench, and on a copy of the
  sources with the same fault (tests/cases/bench_faults/
  charge_count_held_in_place.patch), bank 6 gives 44 at the fourth place.

``signoff run signoff/sqs.toml --only mutants`` at commit 4b37108 then
caught 26 of 30 and failed only on the pending row of the figure, which
commit d6cabb3 removed.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` at commit d6cabb3 ran the whole
sign-off on the layout of 385348d::

   PASS  mutants      2 of 2 items passed, 3460 s
   SIGNOFF PASS sqs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The mutant check caught 26 of 30 (86.7%, with survivors 12, 19, 25 and 26)
and 18 of 20 in control logic (survivors 92 and 104). The main bench alone
caught 24 of 30 (80%) and 18 of 20. Every other figure is the one that run
release-2.3 gave for the same layout, and runs/signoff.csv, which the run
wrote again with ``--record``, did not change: setup at SS +38.4 ps
(``rst_n`` to ``cpl_ready``), hold at FF +11.5 ps, coverage 99.37% of lines
and 98.27% of branches, static drop 1.19% on VDD and 1.30% on VSS at
174.3 mW, and DRC, LVS, crossings (9 of 9) and the gate-level runs (24 of
24) clean. The project's clock and cell checks with the run's extraction
gave an insertion of 311.1 ps at SS, skew of 28.0 ps and 19.7 ps, register
file lead of 11.9 ps and 7.4 ps, hold buffers 6.87% of cell area and 12.2%
SLVT cells.

Excerpts of the report are in excerpts/release-2.4.txt.

Release bars
------------

``signoff run signoff/sqs.toml --release`` at commit be19842 (the same
inputs as d6cabb3; run release-2.4-bars, in build/signoff/release) passed 28
checks, the record included, and failed the mutant check::

   FAIL  mutants      1 of 2 items passed, 4466 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   SIGNOFF FAIL sqs (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

At a release the sign-off counts the main testbench alone. That bench is
locked, its twelve runs are the most that the locked limits allow, and they
were chosen among its tests and seeds for the mutants they catch (tb/
README.rst, Mutants). Mutants 3 and 6 are caught only by the directed cases;
the tests and seeds of the locked bench were not searched again for them
on this draw. Coverage by
the main bench alone passed the release bar (99.4% of lines, 98.3% of
branches).

Other probes
------------

``rate_limited_pair`` was run on scratch copies of the directed bench whose
instance of the block sets ``NUM_CLASSES``: with 4 classes, classes 0 and 1
gave 1,000 per mille in seeds 1 to 6 and classes 2 and 3 in seeds 1 to 3;
with 2 classes, classes 0 and 1 gave 1,000 per mille in seeds 1 to 3. These
copies are not in the tree and the runs are not in ``make test``.

What failed or went unchecked
-----------------------------

- The release bars fail on the mutant figure by the main testbench alone,
  24 of 30 against 26.
- Mutants 12, 19, 25 and 26 of the draw survive. Mutant 12 is caught by the
  project's scan shift check (run mutant-11-scan) but not by a bench; 25
  is overwritten before any use; 19 left eight rate probes unchanged; 26
  changes the order of released queues' grants, which no stated bound
  covers.
- ``charge_own_count`` allows 3 cycles where the sources spread by 2, so an
  RTL change that moves a take by a read slot can fail it; such a failure
  needs reading before the allowance changes.
- The testbench's 64-cycle flag and class windows, the two-rate-code
  figure (524 per mille), the drain allowance at 400 queues and review rows
  E5 and E6 stand as run release-2.3 lists them.
