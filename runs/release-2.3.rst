release-2.3: visits offered by open bank, on a new layout
=========================================================

Release 2.3 is a new layout of the RTL, on release 2.1's outline, pins and
flow. The RTL carries three changes against release 2.1:

- the slot time hold of release 2.2, which that release made as a
  metal-only ECO (review row W4), now in ``rtl/timing_wheel.sv``, the
  reference model and the directed case ``long_park_hold``;
- each class engine offers the crossbar the oldest visit whose bank is open
  to visits in the cycle, instead of always its oldest visit, and leaves a
  bank with a ring waiting to the ring when it has other work;
- the leaf search of a class gets a read after four read slots lost for want
  of credits, before any further release-queue take.

The constraints and the layout scripts are release 2.1's. The scripts and
patches of release 2.2's ECO stay in the tree, out of the build and CI, and
run at commit 15c4874.

The fault
---------

With every queue of classes 0 and 1 rate limited at 50 slots of 4 cycles,
240 queues (30 in each bank) offer 1.2 top-ups a cycle, and the interface
specification states one grant a cycle for this load. The directed case
``rate_limited_pair`` runs it on six random queue sets. On the sources
before the change (commit 4b4ea7f, release 2.1's RTL with the slot time
hold) four of the six sets left the link idle:

.. list-table::
   :header-rows: 1

   * - seed
     - grants in 5,000 cycles
     - per mille
     - longest idle run (cycles)
   * - 1
     - 4,927
     - 985.4
     - 51
   * - 2
     - 4,879
     - 975.8
     - 48
   * - 3
     - 5,000
     - 1,000.0
     - 0
   * - 4
     - 4,852
     - 970.4
     - 71
   * - 5
     - 5,000
     - 1,000.0
     - 0
   * - 6
     - 4,987
     - 997.4
     - 11

An engine offered only the oldest of its three found visits. When that
visit's bank took only wheel operations and aged sources, because its
update queue was full and drained one entry in about six cycles at leaf
memory 0's single write port, the engine issued nothing. Its release queue
filled, every further release of its class became a leaf write, and the
leaf write port that classes 0 and 1 share kept the update queues of their
banks full. The stall fed itself for tens of cycles while the other banks
were free.

The change
----------

The crossbar now tells the engines in each cycle which banks are open to
visits: ready, with no aged source, wheel operation or ring waiting. Each
engine offers the oldest entry of its visit queue whose bank is open, and
its oldest entry when none is. Each entry keeps its bank from the find, so
the offer reads no hash. Visits to one bank keep their order, and only one
visit of an engine waits at the crossbar, as before.

Three things were found on the way, each in runs of the testbench or the
directed case:

- The offer alone took the testbench's ``test=workload`` run past its
  64-cycle class window: queue 284, released in class 2 while its ring to
  class 1 waited at a bank that was not ready, was granted in class 2 68
  cycles after its doorbell (the specification's bound is 143 + 8n).
  Leaving a bank with a ring waiting to the ring when the engine has other
  work brings the ring in first, and the run passes.
- With the offer, at 400 queues (50 in each bank, twice the rate that the
  link carries) at least 40 queues were not granted in the whole 5,000-cycle
  window. A monitored run showed queue 1032 released at cycle 53,875 into a
  full release queue, so its bit was set in the leaf, and not visited again
  by cycle 60,877: release-queue takes outside the read slot took every
  credit that returned, and the leaf search of class 0 read 431 times in
  20,877 cycles. Before the change every queue was granted in that window.
- The leaf search now gets a read after a number of read slots lost for want
  of credits. One gave the leaf search half of the visits, whose sets and
  clears at the leaf write port held the update queues full again (916.6 to
  945.2 per mille at 400 queues). Two, four and eight all held 1,000 per
  mille with every queue granted, but two and eight each failed two mixed
  runs of the testbench on its 64-cycle windows. Four passes all twelve.

.. list-table::
   :header-rows: 1

   * - sources
     - ``rate_limited_pair``, 240 queues
     - 400 queues, seeds 1 and 2
     - testbench runs
     - two-rate-code run (per mille)
   * - before the change (4b4ea7f)
     - 4 of 6 sets below 1,000, lowest 970.4
     - 958.8 and 979.2, every queue granted
     - 12 of 12
     - 528
   * - offer by open bank
     - 1,000 in seeds 1 to 30
     - 1,000, at least 40 queues not granted
     - ``workload`` fails (68-cycle class window)
     - 529
   * - with rings first (commit 11d3807)
     - 1,000 in seeds 1 to 30
     - 1,000, at least 40 queues not granted
     - 12 of 12
     - 516
   * - leaf read after one lost slot
     - 1,000 in seeds 1 to 6
     - 945.2 and 918.0 (916.6 in seed 3)
     - not run
     - not run
   * - after two lost slots
     - 1,000 in seeds 1 to 16
     - 1,000, every queue granted 5 to 21 times
     - ``mixed`` seeds 4 and 5 fail (65 to 69 cycles against 64)
     - 566
   * - after four (kept, commit 385348d)
     - 1,000 in seeds 1 to 16
     - 1,000, every queue granted 3 to 23 times
     - 12 of 12
     - 524
   * - after eight
     - 1,000 in seeds 1 to 6
     - 1,000, every queue granted 2 to 23 times
     - ``mixed`` seeds 4 and 2 fail (70 cycles; an order-pending read)
     - 525

The windows that the mixed runs overran are the testbench's, shorter than
the bounds that the specification derives, as run release-2.2-traces found
for eleven seeds of release 2.1. The choice of four among the patiences
that keep the rate is therefore set by the locked testbench, not by a
figure of the specification.

Further probes of the kept sources (commit 385348d and later, which change
only the testbench), each a call of ``rate_limited_pair`` with its pair and
size arguments:

- classes 0 and 2, 2 and 3, 4 and 5, 6 and 7, and 1 and 6, seeds 1 to 6 each
  at 240 queues: 1,000 per mille in every set, 18 to 23 grants a queue;
- classes 0 and 1, seeds 7 to 30 at 240 queues: 1,000 per mille in every
  set;
- classes 0 and 1, seeds 1 to 8 at 400 queues: 1,000 per mille in every set,
  every queue granted 3 to 23 times in the window. Three of the eight sets
  fail the case's own checks after the window: the drain is not done 20,000
  cycles after the backlogs stop, and in two of them ``cpl_ready`` held a
  completion back so that it moved 132 cycles after its grant, past the 128
  that the rate is specified for.

``NUM_CLASSES`` below 8 was not run.

Two more directed cases came from the sign-off's mutant check (see
Sign-off): ``charge_burst`` and ``paired_appends``. Both pass on the kept
sources (64 cycles against a bound of 103, and a closest spacing of 172
cycles against 156).

Layout
------

The layout was built by ``make gds`` at eight threads from commit 385348d,
on the outline, pins and scripts of release 2.1. The figures beside it are
release 2.1's, from ``make gds`` at commit 15c4874 in an empty build folder,
whose final DEF equals the released one byte for byte.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - release 2.1
     - release 2.3
   * - synthesis
     - cells, registers
     - 82,588, 15,620
     - 84,531, 15,740
   * - floorplan
     - starting utilization
     - 56.3%
     - 57.0%
   * - clock tree
     - setup at SS, router's timer
     - -13.33 ps
     - +8.50 ps
   * - global route
     - overflow over the adjusted capacity
     - 90
     - 227, no edge short of tracks
   * - timing ECO
     - cells added, nets rerouted
     - 2,817, 5,624
     - 2,977, 5,984
   * - final, router's timer
     - setup at SS, hold at FF
     - +31.73 ps, +12.40 ps
     - +33.72 ps, +11.61 ps
   * - detailed route
     - router markers, antenna faults
     - 0, 0
     - 0, 0

An earlier layout of this release, from commit 11d3807 before the leaf
search's patience, reached +22.17 ps and +11.96 ps, and its sign-off run
passed every check but the mutant check (24 of 30) and the crossing check,
whose two new entries for the reset assertions matched no crossing until
they named the second synchronizer flops.

The hand-off views of the kept layout read back with the models within
0.33 ps of the routed block in the router's timer and 0.83 ps in the open
timer, at all 24 port comparisons, and the GDS outline equals the
abstract's (``make handoff handoff-readback handoff-readback-fails``). On
the layout of commit 11d3807 the open timer read the completion hold at SS
2.63 ps from the model, over the 2 ps target.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` at commit e91b885 ran the whole
sign-off on the layout of 385348d (the layout is unchanged by the commits
between them, which touch the testbench, the sign-off configuration and
documents). It passed 27 checks and failed one::

   FAIL  mutants      1 of 2 items passed, 3227 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   SIGNOFF FAIL sqs (not signed off): 27 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup at SS is +38.4 ps (``rst_n`` to ``cpl_ready``) and hold at FF
+11.5 ps; coverage is 99.37% of lines and 98.27% of branches; the static
drop is 1.19% on VDD and 1.30% on VSS at 174.3 mW; DRC, LVS, gate-level runs
(24 of 24), crossings (9 of 9) and every timing check pass. The project's
clock and cell checks, with the run's extraction, give an insertion of
311.1 ps at SS, skew of 28.0 ps and 19.7 ps, register file lead of 11.9 ps
and 7.4 ps, hold buffers 6.87% of cell area, 12.2% SLVT cells, a routed
utilization of 63.2% and a highest region density of 65.0%
(doc/insertion_table.rst gives the sink groups beside release 2.1's).

The mutant check runs the directed cases as a second bench. Before it did,
the sign-off of the same layout caught 24 of 30: mutants 6 and 26, which the
mixed runs' timing had caught before the leaf search's patience, survived,
with 3, 12, 19 and 25. ``paired_appends`` now catches mutant 3.
``charge_burst`` catches queued charges that all stop aging (130 cycles
against its bound of 103), but mutant 6 stops the age of one queue entry
only, which adds at most 12 cycles to one charge; a version of the case
that bursts in every bank passed with the mutant too and was not kept. The
figure is listed in tb/pending with its survivors, and no whole run has been
made with the row.

Excerpts of the report are in excerpts/release-2.3.txt.

What failed or went unchecked
-----------------------------

- The testbench's flag and class windows of 64 cycles are shorter than the
  specification's 143 + 8n. Its runs pass on the kept sources, but the
  offer alone and the patiences of two and eight failed them by 4 to 6
  cycles, and the patience was chosen with them.
- The two-rate-code run fell from 528 to 524 per mille (516 with rings
  first and no patience). It is limited by how parks of the two classes
  fall into appends, and no stated figure covers it beyond the interface's
  own mention.
- At 400 queues three of eight sets fail the case's drain allowance and its
  128-cycle completion check after the window; the rate in the window is
  1,000 per mille in all eight.
- ``NUM_CLASSES`` below 8 was not run with ``rate_limited_pair``, and no
  pair of classes other than 0 and 1 runs in ``make test``.
- ``paired_appends`` has no fault patch, because with assertions on the
  wheel's ``pair_slot`` assertion stops the faulty run before the case's
  check; its check was seen failing in a run without assertions.
