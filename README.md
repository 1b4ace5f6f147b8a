# Eulytite-SQS

Eulytite-SQS is the send queue scheduler of one port of a 400G RDMA NIC. Host
doorbells mark up to 4,096 send queues ready in eight traffic classes, one
engine per class picks ready queues by weighted deficit round robin, and
grants go to the WQE fetch engine at up to one a cycle. Completions from the
transmit engine charge the bytes sent and clear fences, and rate-limited
queues wait in a 512-slot timing wheel. The block is one flat ASAP7 level,
`sqs`, at 900 MHz, with about 72,000 cells and 22
`fakeregfile_128x64` register files.

![Routed layout](doc/images/routed.png)

This is release 1.0, and the block is **not signed off**. Its release run,
release-1.0, was made from a clean checkout of commit 41664c4 and gives
SIGNOFF OPEN: 25 checks pass, among them timing at both corners, LVS, DRC,
routing, the clock tree, equivalence, the bench on RTL and netlists,
coverage and mutants, and every check that fails is a listed open item. The
annotated tag v1.0 marks the commit that adds the run's records. It differs
from 41664c4 only in records, documents, the pending list and the
layout-check recipe, which now counts listed items as the floorplan check
does. Every open item stands with its figure in signoff/pending.

A queue can hold several grants (a grant table of twelve entries in each
bank), and rate-limited queues return through release queues. The RTL is
frozen at commit 4fa5e46. From there an RTL change needs a reason from a
report, a review or a failing test.

## Targets and measured results

Every figure is from run release-1.0 (commit 41664c4), whose record is in
runs/release-1.0.rst and whose recorded figures are in runs/signoff.csv.

| target | limit | measured |
|---|---|---|
| grant rate, two classes | at least 1,000 per mille | 1,000 |
| grant rate, one class | at least 500 per mille | 500 |
| grant rate, one queue in each of two classes | at least 1,000 per mille | 1,000 |
| grant rate, one queue alone | at least 500 per mille | 500 |
| grant rate, all queues rate limited | at least 1,000 per mille | 802, **open** |
| idle doorbell to grant | at most 12 cycles | 10 |
| setup at SS, hold at FF | not negative | +82.5 ps, +2.7 ps |
| clock insertion at every sink, SS | at most 350 ps | 305.6 ps |
| clock skew | at most 80 ps | 38.2 ps (SS), 35.5 ps (FF) |
| register file clock pins ahead of their flops | at most 15 ps | 13.3 ps (SS), 14.9 ps (FF) |
| hold buffers | under 10% of cell area | 4.21% |
| SLVT share of cells | at most 28% | 2.2% |
| die area | at most 26,100 um2 | 26,059 um2 |
| utilization routed, region density | at most 70% | 75.5%, 75.8%, **open** |
| static IR drop | at most 3% per rail | 1.40% VDD, 1.10% VSS (own check; the sign-off's check stops, **open**) |
| router markers, DRC, LVS | none | none, clean, clean |
| cells | about 50,000, at most 100,000 | 72,154 synthesized |
| bench coverage | at least 90% | 99.78% of lines, 98.80% of branches |
| mutants caught | at least 85%, control logic 70% | 26 of 30, 18 of 20 |
| bench runs on RTL and netlists | all pass | 12 of 12, gate-level 24 of 24 items |

## What is closed and what is open

Closed: the specification of several grants per queue and of the release
queues, its review and its Murphi and reference models; the RTL and bench
of that change, with the fixes of model findings M3 and M4 and a fault of
one-cycle wheel slots that the bench found (run function-4); the register
file pin access with the kit's own abstract; the power grid; the macro clock
lead; the router's last markers (run route-markers); the timing ECO stage;
the hand-off views and the insertion table in doc/integration.rst; CI side
by side, about 24 minutes from a clean clone on seven cores.

Open, each in signoff/pending:

- The sign-off's power and drop checks stop on the locked register file
  power of 0.0 mW, also in sign-off 1.6d. The project's drop check stands
  in (`make ir-drop`).
- The rate-limited grant rate, 802 of 1,000 per mille (review case S5).
- Utilization and region density above 70% on the frozen outline, whose
  locked die area leaves no room for the grown netlist.
- The timing models differ from the routed block by more than 2 ps on five
  port comparisons. They are optimistic on the two resets and pessimistic
  on doorbell setup and APB input hold (run release-1.0).

## Using the repository

| command | what it does |
|---|---|
| `make test` | reference model tests, the bench's runs in the simulator, and the failing cases of the project's own checks |
| `make model` | the Murphi models (needs Debian's `rumur`; outside CI) |
| `make synth floorplan place` | synthesis and layout through detailed placement, under build/ |
| `make ci-flow` | placement, the equivalence proofs, the scan shift and unknown-value checks, the early sign-off and the floorplan check |
| `make gds` | the layout through routing, fill and GDS |
| `make handoff` | the hand-off views for the NIC top under build/handoff/, described in doc/integration.rst |
| `make handoff-readback` | the hand-off views read back, with port paths through the timing models compared with the routed block |
| `make signoff` | everything from a clean checkout to GDS, the sign-off command and the project's own layout and drop checks |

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
