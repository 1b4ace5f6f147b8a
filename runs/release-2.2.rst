release-2.2: the slot time hold as a metal-only ECO on release 2.1
===================================================================

Release 2.2 is release 2.1's layout with one functional change, built from
the spare cells that release 2.0 placed for it: a slot period of the timing
wheel that ends while the oldest park of a class is not admitted passes
without an advance of the slot time (design specification, Timing wheel,
Slot time hold). It closes review row W4, in which parks of long intervals
could hold back a class's queues without a rate limit for as long as the
lag stayed up. Release 2.1's RTL, bench and scripts are unchanged, so that
``make`` still rebuilds its database. The RTL change and every test change
are patches in eco/, applied to a copy under build/eco_src:

.. list-table::
   :header-rows: 1

   * - patch
     - changes
   * - slot_time_hold.patch
     - the wheel's slot time and the reference model, with a model test of
       the W4 case and a model mutant without the hold
   * - long_park_hold_case.patch
     - the directed case ``long_park_hold`` (the W4 case at ``RATE_SLOT`` 1)
   * - bench-bounds.patch
     - the bench copy's flag windows, drain bound, order-flag accounting and
       budgets after a ``QUANTUM`` write, as the traces of release 2.1's
       failing seeds derive them
   * - bench-mutants.patch
     - rate traffic that pairs classes 0 and 2 beside class 7 (mutant 3)
   * - bench-mutants-2.patch
     - the lone-queue cadence check at leaf word 63 (mutant 5)
   * - bench-wheel-lap.patch
     - a wheel lap behind ``+wheel_lap`` (mutant 104)

Failing seeds of release 2.1
----------------------------

``tb/run_sweep.sh`` ran ``+test=mixed`` with seeds 1 to 100 and
``+test=apb`` and ``+test=backpressure`` with seeds 1 to 20 on release 2.1's
sources: 122 passed and 18 failed, with no fault injected. Every failing seed
was traced, and none shows a fault of the block (run release-2.2-traces):

.. list-table::
   :header-rows: 1

   * - runs
     - kind
     - cause
   * - ``mixed`` 7, 10, 32, 42, 45, 51, 55, 56, 69, 71, 100
     - bench allowance shorter than a derived bound
     - a doorbell's ring waits at a bank whose cycles visits take, and a grant
       from a visit taken before the ring carries no flag; the bench allows 64
       cycles where the specification derives 143 + 8n (207 with eight
       classes), and the longest window seen is 76
   * - ``mixed`` 26, 33, 37
     - bench allowance shorter than a derived bound
     - a rate-limited queue in debt with a small quantum needs 129 to 265
       top-ups after the traffic stops, longer than the bench's 12,000 cycles
   * - ``mixed`` 1, 66, 92
     - bench fault
     - two ``order_unreached`` completions around one grant set O again after
       the grant, which the bench's one owed count can't follow
   * - ``apb`` 1
     - bench fault
     - a ``QUANTUM`` write lands between a queue's top-ups, and the bench's
       budget model allows no mix of old and new quanta before a grant

The flag window can't be shortened at a cost that a metal-only ECO can
carry. A shorter age limit for rings still leaves about 91 cycles at a
limit of 4 and breaks the 52-cycle completion bound, letting a flagged ring
go first saves only 16 cycles, and promoting every queued ring of a bank
needs about 150 gates. The interface document states the window and why
the transmit engine's checks of fence_unreached and order_unreached keep it
safe (Transmit engine contract). The ECO's bench copy takes the derived bounds and corrects
the two bench faults, with each changed check seen failing on a bad input.
With it, the sweep passes every run on release 2.1's RTL and on the patched
RTL (see The sweep on the patched copy).

The fix
-------

The hold is stated in the specification, the interface document and the
reference model first. Review row W8 was read again against the crossbar's
arbitration and closed without a change: visits count no wait, and the
wheel's count starts again each time it is taken, so only the doorbell and
APB sources can go ahead of an aged charge, and the 52-cycle bound holds in
its case. The change was then read against the requirements and the
specification by a reader with no part in it, with runs of the model and of
the wheel alone. It found no fault in the RTL and five in the text (rows H1
to H5 of the design review), which the specification now answers. The
bound on a blocked park's wait is 266,600 cycles, counted from every bank
operation, step and renewed block that the wait can contain. The waits that
runs show are far shorter (28 cycles in ``long_park_hold``).

The directed case ``long_park_hold`` fails on release 2.1's wheel and
passes with the hold (``make eco-test``)::

   release 2.1: ERROR cycle 10409: long park hold: queue 3607 without a rate limit not granted in the last 5972 cycles, at most 3015 allowed
   release 2.2: long park hold: queue 3607 of class 0 without a rate limit granted 2616 times in 6000 cycles, widest gap 28, bound 3015

The ECO
-------

``scripts/eco_slot_time_hold.py`` reads release 2.1's final netlist and DEF
and simulates the netlist on 2,048 random patterns of its ports and
registers. It computes the wheel's advance and each class's empty park
queue and admitted oldest park from the register values as the RTL defines
them, and finds the nets that carry each value or its complement. It then
builds the hold from the spare kinds, NOR2 (or an AOI21 with two pins
joined), NAND2 (or an OAI21), OR2 (the AO22) and INV. Gates that drive
moved loads are placed beside them, and the rest of the cone in four passes
between the pins it reads and the gates that read it, each on the nearest
free spare of its kind. Before writing the edit list, it checks the edited
netlist against the patched netlist of synthesis at all 15,744 register
inputs and clock gate enables. Unedited, the routed netlist gives the
frozen netlist's values at every one of them, which checks the method. One
load, the wheel's clock gate enable, stays on the old advance, because any
park that holds the slot time also keeps that gate open.

``flow/sqs/eco_spares.tcl`` reads the final database, fill included,
connects the spares, takes the wires off the changed nets and routes them
again. It stops if any cell changed master, place or orientation. The
splice of the ECO flow then sets back the start wires of the nets that the
router only patched, and the final stage checks the wires and writes the
views.

.. list-table:: Spare cells used
   :header-rows: 1

   * - spare cell
     - place (um)
     - logic
   * - spare_07_05_nor2
     - 145.15, 100.98
     - class 0 blocked
   * - spare_07_05_aoi21
     - 145.48, 100.98
     - class 1 blocked
   * - spare_06_06_nor2
     - 126.04, 119.07
     - class 2 blocked
   * - spare_06_05_inv
     - 125.12, 100.98
     - class 3 waiting, from its complement
   * - spare_06_05_aoi21
     - 126.25, 100.98
     - class 3 blocked
   * - spare_07_06_nor2
     - 145.15, 118.80
     - class 4 blocked
   * - spare_07_06_aoi21
     - 145.48, 119.07
     - class 5 blocked
   * - spare_08_05_aoi21
     - 164.70, 100.98
     - class 6 blocked
   * - spare_07_04_aoi21
     - 145.53, 83.16
     - class 7 blocked
   * - spare_07_04_nor2
     - 145.21, 83.16
     - classes 0 and 1 clear
   * - spare_06_05_nor2
     - 125.93, 100.98
     - classes 2 and 3 clear
   * - spare_08_06_nor2
     - 164.32, 119.07
     - classes 4 and 5 clear
   * - spare_08_05_nor2
     - 164.38, 100.98
     - classes 6 and 7 clear
   * - spare_07_04_oai21
     - 145.96, 83.43
     - classes 0 to 3 blocked
   * - spare_08_05_nand2
     - 164.05, 100.98
     - classes 4 to 7 blocked
   * - spare_08_04_aoi21
     - 164.70, 83.43
     - no class blocked
   * - spare_09_03_inv
     - 175.23, 65.07
     - hold
   * - spare_10_02_mux2
     - 203.96, 46.98
     - held advance complement, to two loads
   * - spare_10_02_nor2
     - 202.77, 47.25
     - held advance, to four loads

Nineteen of the 768 spares are used, in 11 of the 96 clusters. The unused
spares stay tied. No spare flop joins the clock tree.

A first mapping took only NOR2 and NAND2 spares, one of each a cluster, and
spread the cone over 13 clusters: the ECO missed setup by 169 ps at SS in
the flow's timer. With the AOI21, OAI21 and AO22 standing in and the cone
placed between its ends, the last misses were on the advance path itself,
where release 2.1 had little slack. The held advance now comes from the
complement of advance in one gate, and its complement from the AO22.

The run
-------

``make gds`` rebuilt release 2.1's final DEF and netlist byte for byte
(equal to the clean-clone DEF of run release-2.1) from this session's
checkout, in 18 minutes on eight threads. ``make build/signoff/eco.done
SIGNOFF_FLAGS=--record`` then built the ECO layout on that database and ran
the first sign-off of ``sqs_eco`` (sign-off 1.6d, eight jobs, 70 minutes) with
``--record``, which wrote the figures of ``sqs_eco`` in runs/signoff.csv, and
the project's layout checks on the ECO layout. The ECO's own checks ran on
the same build: ``make eco-equivalence``, ``eco-frozen-differs`` and
``eco-frozen-differs-fails``, ``eco-scan-shift``, ``eco-xprop``,
``eco-bench-cases-four-state``, ``eco-test``, ``eco-bench-lap``,
``eco-bench-sweep`` and ``eco-handoff-readback``. The sign-off of ``sqs`` was
not run again: its inputs are those of run release-2.1, whose netlist and
DEF this build reproduced byte for byte, and its verdict stands. CI
(``.ci/run``) passed on clean clones with an empty HOME: of e3a2cfa in 34
minutes on nine of the machine's cores beside the second sign-off run's
layout, and of 2d1e7a0, with the second run's records, in 22 minutes on
twelve.

Verdict
-------

The first sign-off run of ``sqs_eco`` (at commit 004755a, with ``--record``)
gave SIGNOFF FAIL on one check: its mutant check caught 25 of the 30
mutants of its draw over all modules, one short of 26, and 18 of 20 in
control logic. The item was listed in tb/pending. The survivors were 5, 12,
19, 25 and 26. Mutants 5 (class 1's leaf word index) and 26 (a bit of a
release queue's round-robin pointer in leaf memory 1) delay some grants,
and release 2.1's bench caught them only through its 64-cycle flag
windows, which seeds 2 and 5 of ``test=mixed`` overran with them on. The
patched bench takes the specification's 207 cycles there: 40 seeds of
``test=mixed`` were run with each on the mutated bench of that run, and all
passed.

eco/bench-mutants-2.patch then extended the bench's lone-queue cadence
check of ``+test=class`` to leaf word 63, where mutant 5 makes class 1's
wrapped search read word 62 first, so that a lone queue there gets a grant
every four cycles instead of every two. The second run (at commit c6e142e,
with ``--record``, the same layout rebuilt by ``make``) caught 26 of 30 and
18 of 20, both bars passed, and every other check passed as in the first.
Its verdict is still SIGNOFF FAIL, because the mutant item of tb/pending,
under which nothing failed any more, had not been removed before the run
(the sign-off fails a row that nothing fails under). The row was removed
after it, so tb/pending is empty, and no run has been made since. Release
2.2 is therefore not signed off by a single run, and its release bars
(``signoff run --release``) were not run.

The survivors of the second run are 12, 19, 25 and 26, and 92 and 104 in
control logic:

- Mutant 26 delays releases from one bank in one leaf memory. The
  specification bounds no wait of a release at the ready map and leaves the
  release order free, so no derived bound was found to test it.
- Mutant 19 closes the wheel's clock gate while only parks wait. The park
  that arrived last then waits for the next event that opens the gate, at
  most the end of the slot period, and is appended with the same slot time,
  so only its park credit is held longer. A ``RATE_INTERVAL`` write in that
  gap would move its slot, which a test in a scratch copy of the bench
  showed failing, but that test is not in the patches.
- Mutant 25 (bit 0 of the wheel's partner register on the drain-start
  branch) is overwritten before use, and the equivalence checker gave no
  answer on it (tools/README.rst). The clock gate mutant 12 is caught only by
  the scan shift check, as in release 2.1. Mutant 92 changes only the
  register file's write address and mask while nothing is written, by a
  reading of the RTL, and was not proved.
- Mutant 104 survives the sign-off's runs and fails the wheel lap of
  ``make eco-bench-lap`` (see Tests). Mutant 3 of release 2.1's draw is
  caught by the patched rate traffic.

The twelve bench runs took 36.6 s together in the first run (40.6 s in run
release-2.1), under the 40 s that the sign-off asks for. The longest part of
their time is the workload run's 16 idle-latency trials, each of which waits
the 8,300 quiet cycles of the interface's idle definition.

ECO checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - frozen (sign-off)
     - 6 of 6 kept items unchanged: ports, base layers (every cell and fill
       cell in its place), clock tree, pins, pin order, outline; cells added,
       removed, resized and moved 0; nets rerouted 969
   * - equivalence with the patched RTL
     - EQUIVALENT (exit 0)
   * - difference from release 2.1
     - the equivalence checker gave no answer in 1,800 s, with free or with
       paired registers; by simulation on 2,048 patterns, 16 register
       inputs of the wheel's lag and slot time take other next states,
       and release 2.1's own layout, the control, differs nowhere
   * - scan shift
     - 9 of 9 chains, 15,616 scan flops, walking one and alternating bits
   * - four-state runs
     - the RTL and the ECO netlist from unknown state, 14 of 14 outputs;
       ``test=apb`` seed 3 and ``test=class`` on the patched copy pass
   * - directed cases on the patched copy
     - 6 of 6 pass; ``long_park_hold`` fails on release 2.1's wheel
   * - sweep on the patched copy
     - 140 of 140 runs pass
   * - hand-off read-back
     - 24 of 24 port comparisons within 2 ps in both timers, at most
       1.48 ps (grant setup at SS), and the GDS outline equals the abstract's

The router rerouted the 47 nets that the ECO changed. The splice set the
start wires back on 3,909 nets that the router had only patched, and kept
new wires on 950, the 47 among them and 8 kept for router markers that
setting back had caused; the sign-off counts 969 nets whose wires differ
from the start. No marker, antenna or wiring fault is left, and DRC and LVS are
clean.

Figures beside release 2.1
--------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1
     - release 2.2 (ECO layout)
   * - setup at SS
     - +27.7 ps (``rst_n`` to ``cpl_ready``), +59.7 ps between registers
     - +25.3 ps (``rst_n`` to ``cpl_ready``), +19.7 ps between registers
       (``cfg_rate_slot`` through the held advance to the wheel's lag)
   * - hold at FF
     - +12.0 ps
     - +12.0 ps, every endpoint above the flow's 10 ps margin (12.4 ps in
       the flow's timer)
   * - clock insertion at SS (most), skew at SS and FF
     - 334.6 ps, 24.2 and 22.4 ps
     - 334.5 ps, 24.2 and 22.5 ps
   * - register file clock lead at SS and FF
     - 7.3 and 4.6 ps
     - 7.3 and 4.6 ps
   * - hold buffers, SLVT share
     - 7.06%, 11.3%
     - 7.06%, 11.3%
   * - utilization, region density
     - 62.4%, 60.3%
     - 62.4%, 60.3%
   * - spare cells
     - 768, all tied
     - 768, 19 connected and 749 tied
   * - wire length
     - 719,585 um
     - 720,212 um
   * - power, drop
     - 174.2 mW, 1.32% (VSS)
     - 174.2 mW, 1.32%
   * - grant rates, idle latency
     - 1,000, 500, 1,000, 500, 1,000 per mille, 10 cycles
     - the same
   * - grant rate, two rate codes at ``RATE_SLOT`` 1
     - 528 per mille
     - 518 per mille
   * - coverage
     - 99.36% lines, 98.23% branches
     - 99.36% lines, 98.24% branches
   * - mutants, all and control logic
     - 27 of 30, 18 of 20
     - 25 of 30, 18 of 20 (first run); 26 of 30, 18 of 20 (second run)
   * - bench runs on RTL and netlists
     - 12 of 12
     - 12 of 12, on the patched bench
   * - hand-off read-back
     - 24 of 24 within 2 ps, at most 1.48 ps
     - 24 of 24 within 2 ps, at most 1.48 ps
   * - router markers, DRC, LVS
     - none, clean, clean
     - none, clean, clean

The sign-off counts 83,007 synthesized cells for ``sqs_eco``: that is the
patched RTL synthesized again, which the ECO netlist is proved equal to.
The layout itself is release 2.1's 82,566-cell netlist with the 19 spares
connected.

Tests
-----

- ``long_park_hold`` (directed case) and the model test
  ``test_blocked_park_holds_the_slot_time`` cover W4. The model mutant
  without the hold fails the model test.
- The bench copy's derived bounds and corrected expectations
  (bench-bounds.patch) were each seen failing on a bad input, and with them
  all 140 sweep runs pass on release 2.1's RTL and on the patched RTL.
- Mutant 3 is caught by the patched rate traffic in the sign-off's draw,
  and mutant 5 by the lone-queue cadence at leaf word 63
  (bench-mutants-2.patch): with it applied by hand to a copy of the patched
  RTL, ``+test=fence,class`` fails with ``lone queue 4049 in word 63 of class
  1: 10 grants in 40 cycles``, and the second sign-off run counts it caught.
- Mutant 104 is caught by ``+wheel_lap``: with ``wheel_empty`` tied to 0 the
  lap's queues are not granted again within 8,290 cycles
  (``make eco-bench-lap``). The lap adds about 24 s to ``test=rate``, which
  would take the twelve runs over 40 s, so the sign-off's runs leave it off.
- Mutant 92 (a bank's ``modify_valid`` stuck at 1 in the commit register's
  enable) changes only the register file's write address and mask while
  nothing is written, by a reading of the RTL; it was not proved.

Weaknesses and what was not done
--------------------------------

- A queue without a rate limit in a class whose park credits are all held by
  blocked parks still waits, within the bound, instead of never. A zero
  wait needs the visit to take no park credit for such a queue, which
  changes the engines, the crossbar and the banks, beyond what the spares
  can carry.
- The bound of 266,600 cycles is derived by counting, not measured, and
  much looser than every wait seen.
- The grant rate of two rate codes at ``RATE_SLOT`` 1 fell from 528 to 518
  per mille with the hold (review row H4).
- ``sqs_eco`` is not signed off by a single run: the second run met every
  bar but failed on the stale pending row (see Verdict), and the release
  bars were not run.
- The equivalence checker did not prove the ECO netlist different from
  release 2.1's RTL; the difference rests on simulation.
- The sign-off of ``sqs`` was not run again in this session, and no clean
  clone ran ``make signoff`` for both configurations.
