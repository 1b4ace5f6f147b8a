# Eulytite-SQS

Eulytite-SQS is the send queue scheduler of one port of a 400G RDMA NIC. Host
doorbells mark up to 4,096 send queues ready in eight traffic classes, one
engine per class picks ready queues by weighted deficit round robin, and
grants go to the WQE fetch engine at up to one a cycle. Completions from the
transmit engine charge the bytes sent and clear fences, and rate-limited
queues wait in a 512-slot timing wheel. The block is one flat ASAP7 level,
`sqs`, at 900 MHz, with about 75,000 cells and 22
`fakeregfile_128x64` register files.

![Routed layout](doc/images/routed.png)

This is release 1.1, and the block is **not signed off**. Its release run,
release-1.1, laid the block out from a clean clone of commit 0f527ea and
ran the sign-off at commit 0e7573c, which changes only the bench and
documents. It gives SIGNOFF OPEN: 27 checks pass, among them timing at both
corners, the power and drop checks, LVS, DRC, routing, the clock tree,
equivalence, the bench on RTL and netlists, coverage and mutants. The one
check that fails, the rate-limited grant rate, is a listed open item. The
annotated tag v1.1 marks the commit that adds the run's records; after
0e7573c only documents, records and the pending list's figures changed.

A queue can hold several grants (a grant table of twelve entries in each
bank), rate-limited queues return through release queues, and each engine
has eight park credits. The RTL is frozen at commit 2b5c126, with the reset
constraints of commit a04403f. From there an RTL change needs a reason from
a report, a review or a failing test.

## Targets and measured results

Every figure is from run release-1.1, whose record is in
runs/release-1.1.rst and whose recorded figures are in runs/signoff.csv.

| target | limit | measured |
|---|---|---|
| grant rate, two classes | at least 1,000 per mille | 1,000 |
| grant rate, one class | at least 500 per mille | 500 |
| grant rate, one queue in each of two classes | at least 1,000 per mille | 1,000 |
| grant rate, one queue alone | at least 500 per mille | 500 |
| grant rate, all queues rate limited | at least 1,000 per mille | 844, **open** |
| idle doorbell to grant | at most 12 cycles | 10 |
| setup at SS, hold at FF | not negative | +3.6 ps (+64.9 ps between registers), +7.4 ps |
| clock insertion at every sink, SS | at most 350 ps | 318.4 ps |
| clock skew | at most 80 ps | 30.2 ps (SS), 28.3 ps (FF) |
| register file clock pins ahead of their flops | at most 15 ps | 9.0 ps (SS), 8.1 ps (FF) |
| hold buffers | under 10% of cell area | 4.95% |
| SLVT share of cells | at most 28% | 8.6% |
| die area | at most 35,000 um2 | 34,795 um2 |
| utilization routed, region density | at most 70% | 57.4%, 58.7% |
| static IR drop | at most 3% per rail | 1.27% VDD, 1.05% VSS |
| router markers, DRC, LVS | none | none, clean, clean |
| cells | about 50,000, at most 100,000 | 75,226 synthesized |
| bench coverage | at least 90% | 99.78% of lines, 98.80% of branches |
| mutants caught | at least 85%, control logic 70% | 28 of 30, 19 of 20 |
| bench runs on RTL and netlists | all pass | 12 of 12, gate-level 24 of 24 items |

## What is closed and what is open

Closed in this release: eight park credits and eight-entry park queues,
reviewed before the RTL (rows P1 to P6 of the design review), which take the
rate-limited rate from 802 to 844 (run bench-rate-3); handshake outputs that
fall as soon as a reset asserts; the bench at slot periods of 2 to 16 cycles
and cases for the surviving mutants (run function-5); an outline derived
again from the frozen netlist at 53%, which brings utilization and density
under 70%; the sign-off's own power and drop checks, which replace the
project's drop check; the planned size by unit in the design specification;
a hold margin kept against the gap between the router's timer and the
sign-off's; reset budgets for the top in the hand-off views; CI, which
passed on 0e7573c from a clean clone with an empty HOME in 26 minutes on
seven cores.

Open, each in signoff/pending:

- The rate-limited grant rate, 844 of 1,000 per mille. The wheel holds its
  slot time for about one cycle in seven (review case S5, run bench-rate-3).
- The hand-off timing models differ from the routed block in the sign-off's
  timer by more than 2 ps on 8 of 24 port comparisons, all pessimistic and
  at most 5.5 ps. The models come from the router's timer, against which
  all 24 agree within 0.4 ps.

Weaknesses that no failing check shows are listed in runs/release-1.1.rst:
the clock gate mutant that a bench inside the design would catch, a deficit
check that failed when a reset case ran earlier, review rows without a
covering case, and two runs that fail in the four-state simulator.

## Using the repository

| command | what it does |
|---|---|
| `make test` | reference model tests, the bench's runs in the simulator, and the failing cases of the project's own checks |
| `make model` | the Murphi models (needs Debian's `rumur`; outside CI) |
| `make synth floorplan place` | synthesis and layout through detailed placement, under build/ |
| `make ci-flow` | placement, the equivalence proofs, the scan shift and unknown-value checks, the early sign-off and the floorplan check |
| `make gds` | the layout through routing, fill and GDS |
| `make handoff` | the hand-off views for the NIC top under build/handoff/, described in doc/integration.rst |
| `make handoff-readback` | the hand-off views read back, with port paths through the timing models compared with the routed block in both timers |
| `make cells-by-unit` | the cells of each unit, from a synthesis that keeps the units apart |
| `make signoff` | everything from a clean checkout to GDS, the sign-off command and the project's own layout checks |

The test command is `make test`. The project needs the tools named in
tools/README.rst, Verilator, OpenROAD, KLayout, Python 3 with pytest, and the
sign-off command `signoff`, which is the project's sign-off: only its SIGNOFF
PASS signs the block off. build/ holds every result and is never committed.

## Documents

| document | file |
|---|---|
| Eulytite-SQS design specification | doc/specification.rst |
| Eulytite-SQS interface | doc/interface.rst |
| Eulytite-SQS floorplan | doc/floorplan.rst |
| Eulytite-SQS integration notes | doc/integration.rst |
| Eulytite-SQS model checking | doc/model_checking.rst |
| Eulytite-SQS design review | doc/design_review.rst |
| Eulytite-SQS runs | runs/index.rst |
| Tools | tools/README.rst |
