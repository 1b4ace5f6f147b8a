release-2.1: release 2.0 with a reset bypass that functional mode cuts, signed off
==================================================================================

Release 2.1 is release 2.0's design with one RTL change and a new list of
bench runs. The RTL is frozen at commit 60be1df. The release is commit
93706f0: commit a5bfaf3, at which the sign-off ran, with the figures that
the run wrote to runs/signoff.csv and documents; no input of the layout or
the sign-off other than that file changed between them.

- The reset synchronizers' test bypass is written as ``second | (test_mode
  & async_rst_n)`` instead of a multiplexer. Synthesis had mapped the
  multiplexer into an ``OA222x2`` with the consensus term ``second &
  async_rst_n``, so with ``test_mode`` held low by the functional mode's case
  analysis a path from ``rst_n`` through the synchronizer's output into the
  core reset tree and on to ``cpl_ready`` was still timed. That path crossed
  the core from the west pin to the east pin and missed setup by 12.0 ps at
  SS in run release-2.0. In test mode a low reset input has already cleared
  the second flop, so the OR gives the multiplexer's value.
- The handshake outputs ``db_ready``, ``cpl_ready`` and ``gnt_valid`` are
  also cut by ``rst_n`` itself, and ``apb_pready`` by ``presetn``. The
  synchronizer's clear already made them fall; the direct term gives the
  asynchronous fall that the interface promises a short path of its own
  from the reset pin, instead of one through the synchronizer and the reset
  tree.
- The sign-off's crossings of the reset assertions into the core registers
  were dropped from signoff/sqs.toml, because in functional mode no such path
  is left (the crossings check passes without them).
- The bench runs of design.json: ``+test=fence,class`` and
  ``+test=malformed,share`` each run two tests in one simulation, and
  ``+test=mixed`` runs with seeds 2 and 5 beside seed 4. Seed 2 catches
  mutant 5 and seed 5 mutant 26 of release 2.0's draw, and ``fence,class``
  catches mutant 6 (tb/README.rst, Mutants).

The layout flow, its scripts and the outline (234.738 x 148.230 um, release
1.2's pins) are release 2.0's.

The run
-------

``make gds`` at commit 0f6103f in a clean clone with an empty HOME, eight
flow threads, rebuilt the final DEF and the synthesized netlist byte for byte
equal to the working build's. The commits up to a5bfaf3 after it change no
input of the layout (documents, the sign-off configuration and the pending
list). ``make signoff SIGNOFF_FLAGS=--record`` then ran on that build at
commit a5bfaf3 (sign-off 1.6d, eight jobs, 77 minutes beside a CI run and,
for its last 46 minutes, a second sign-off run) and wrote runs/signoff.csv,
and ``make handoff handoff-readback`` ran in the clean clone at commit
6e70723 on the same layout. ``signoff run --release`` ran on the same build
(see Release bars). CI (``.ci/run``) passed on a
clean clone of a5bfaf3 with an empty HOME in 38 minutes on eight of the
machine's cores, beside the sign-off run, and again on a clean clone of
1ae3887, after the records, in 21 minutes on all of them.

Two earlier sign-off runs of this layout were stopped: the first failed its
crossings check on the two dropped entries, and the second counted the
pending rows of release 2.0's slack and mutant items as failing, because
nothing failed under them any more. Both were stopped before the end, the
configuration and the pending list were corrected, and the run above was
made from the start.

Verdict
-------

SIGNOFF PASS: 28 checks passed, none failed, and frozen, antenna, rebuilt,
levels, faults and record not applicable (the record check writes the
figures with ``--record`` instead of comparing them). The project's own
layout checks, which ``make signoff`` runs after the sign-off, all passed.
tb/pending is empty.

Figures beside release 2.0 and release 1.2
------------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (ECO layout)
     - release 2.0
     - release 2.1
   * - grant rate, all queues rate limited (per mille)
     - 849
     - 1,000
     - 1,000
   * - grant rate, two rate codes at ``RATE_SLOT`` 1 (per mille)
     - 681
     - 528
     - 528
   * - other grant rates, idle latency
     - 1,000, 500, 1,000, 500, 10 cycles
     - 1,000, 500, 1,000, 500, 10 cycles
     - 1,000, 500, 1,000, 500, 10 cycles
   * - synthesized cells (the sign-off's count)
     - 75,548
     - 82,838
     - 82,566
   * - setup at SS
     - +3.3 ps
     - -12.0 ps (``rst_n`` to ``cpl_ready``)
     - +27.7 ps (``rst_n`` to ``cpl_ready``), +59.7 ps between registers
   * - hold at FF
     - +7.4 ps
     - +11.9 ps
     - +12.0 ps, every endpoint at or above the flow's 10 ps margin
   * - clock insertion at SS (most), skew at SS and FF
     - 318.7 ps, 30.0 and 28.3 ps
     - 329.0 ps, 39.3 and 29.3 ps
     - 334.6 ps, 24.2 and 22.4 ps
   * - register file clock lead at SS and FF
     - 9.8 and 8.3 ps
     - 14.3 and 12.2 ps
     - 7.3 and 4.6 ps
   * - hold buffers, SLVT share
     - 4.93%, 8.5%
     - 6.72%, 10.0%
     - 7.06%, 11.3%
   * - utilization, region density
     - 57.7%, 59.2%
     - 62.5%, 62.1%
     - 62.4%, 60.3%
   * - spare cells
     - none
     - 768
     - 768 in 96 clusters, 0.93% of the synthesized cells
   * - power, drop
     - 173.9 mW, 1.27% VDD
     - 174.1 mW, 1.09%
     - 174.2 mW, 1.17% VDD and 1.32% VSS
   * - coverage
     - 99.78% lines, 98.83% branches
     - 99.36% lines, 98.24% branches
     - 99.36% lines, 98.23% branches
   * - mutants, all and control logic
     - 26 of 30
     - 24 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - hand-off read-back in the open timer
     - models pessimistic by up to 5.5 ps (grant setup at SS)
     - 17 of 24 within 2 ps, at most 6.16 ps
     - 24 of 24 within 2 ps, at most 1.48 ps
   * - router markers, DRC, LVS
     - none, clean, clean
     - none, clean, clean
     - none, clean, clean

The utilization figures are the project's layout check (cells over the
core, spare cells counted); release 2.0's column in its record gave the
sign-off's own figure for utilization, 62.5%.

Reset paths
-----------

The sign-off's slack of the path from ``rst_n`` to ``cpl_ready`` is +27.7 ps
at SS (TT +138.5 ps, FF +202.3 ps): the reset input's buffers, an
``AND3x4`` and the output buffer, 156 ps from the pin to the port against the
184 ps that the output delay and the clock arrival at the reference register
leave. The same path
went through the synchronizer's ``OA222x2`` and four repeaters in release
2.0. The recovery check passes with +691 ps at SS (``rst_n`` at the core
synchronizer). The
hand-off's reset budgets grew to 1,012.22 ps for ``rst_n`` and 1,113.33 ps
for ``presetn`` at SS (430.41 and 867.45 ps in release 1.2), because the
resets now reach only the synchronizers' clear pins (integration notes,
Hand-off views).

Hand-off read-back
------------------

All 24 port comparisons agree within 2 ps in both timers, at most 1.48 ps
(grant setup at SS). The seven misses of release 2.0 in the open timer were
all on paths from the reset synchronizers or the reset inputs, and they went
with the multiplexer; why the timers differed on them was not traced. The
GDS outline equals the abstract's, and ``make handoff-readback`` exits 0.
The read-back times the ports against an ideal clock at the top, so its
port slacks are not the block's: grant setup at SS reads -3.60 ps on the
block and -2.12 ps on the model there, where the sign-off, which counts the
block's own clock arrival, passes every output.

Release bars
------------

``signoff run signoff/sqs.toml --release`` on the same build, with the
sources of a5bfaf3 and the figures that the run above had just recorded (the
contents of 93706f0), with its own output folder and six jobs (82 minutes, part of it
beside the run above): SIGNOFF PASS, 29 checks passed, none open or
failed, and frozen, antenna, rebuilt, levels and faults not applicable. Its
record check compared every figure with runs/signoff.csv as the run above
had written it, 25 of 25 within their bounds. Its lines are in
runs/excerpts/release-2.1.txt.

Weaknesses and what was not done
--------------------------------

- Mutant 3 (class 7's pick stuck in the picked rate code) survives: no run
  of the locked bench parks class 7 at one rate code while two other classes
  pair at another. Mutant 25 (bit 0 of the wheel's partner register on the
  drain-start branch) is overwritten before use and was not proved
  equivalent. The clock gate mutant (12 in this draw) is caught only by the
  project's scan shift check.
- The twelve bench runs take over the 40 s that the sign-off's help asks
  for (48.0 s in this run on a loaded machine, about 43 s idle).
- Seeds 1, 7, 10 and 32 of ``test=mixed`` fail the bench's 64-cycle flag
  windows, seeds 26, 33 and 37 fail its drain bound with a rate-limited queue
  in debt, and ``test=apb`` seed 1 fails a budget check after a ``QUANTUM``
  write; none is a sign-off run. Seed 26 was traced to a drain bound too
  short for the rate it drew; the others were not traced (tb/README.rst,
  Limits of the bench).
- The review rows W4 (refused parks of long intervals wait without bound)
  and W8 (aged visits beside charges) stay open, and E5 and E6 have no bench
  case.
- The comment on the resets in constraints/sqs_ports.sdc said at the release
  commit that the synchronized resets cut the handshake outputs. It was left
  so until the release run had ended, so that no input of the layout changed
  under it, and corrected after it (a comment only).
- The ``clk`` sinks arrive 15 to 24 ps later at SS than in release 1.2
  (doc/insertion_table.rst), which a top balanced to release 1.2 must take
  up.
