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

The block is **not signed off**. The run of record, signoff-full-4 (commit
432e1a6), gives SIGNOFF FAIL: timing, LVS, DRC, the clock tree, equivalence
and electrical checks pass; three router markers (cleared since by the ECO
stage's marker rounds, run route-markers), the mixed bench run (also at gate
level), the rate-limited grant rate and the run record are open, and the
sign-off's power and drop checks stop on the locked register file power.
Every open item is listed with its figure in signoff/pending.

A queue can hold several grants (a grant table of twelve entries in each
bank), and rate-limited queues return through release queues. The RTL is
frozen at commit dcc9a1c; from there an RTL change needs a reason from a
report, a review or a failing test.

## Targets and measured results

Run names refer to the run table in runs/index.rst.

| target | limit | measured | run, commit |
|---|---|---|---|
| grant rate, two classes | at least 1,000 per mille | 1,000 | signoff-full-4, 432e1a6 |
| grant rate, one class | at least 500 per mille | 500 | signoff-full-4, 432e1a6 |
| grant rate, one queue in each of two classes | at least 1,000 per mille | 1,000 | signoff-full-4, 432e1a6 |
| grant rate, one queue alone | at least 500 per mille | 500 | signoff-full-4, 432e1a6 |
| grant rate, all queues rate limited | at least 1,000 per mille | 800, **open** | signoff-full-4, 432e1a6 |
| idle doorbell to grant | at most 12 cycles | 10 | signoff-full-4, 432e1a6 |
| setup at SS, hold at FF | not negative | pass (42 of 42 items) | signoff-full-4, 432e1a6 |
| clock insertion at every sink, SS | at most 350 ps | 304.4 ps | signoff-full-4, 432e1a6 |
| clock skew | at most 80 ps | 26.5 ps (SS), 24.5 ps (FF) | signoff-full-4, 432e1a6 |
| macro clock pins ahead of their flops | at most 15 ps | 10.3 ps (SS), 14.1 ps (FF) | signoff-full-4, 432e1a6 |
| hold buffers | under 10% of cell area | 4.43% | signoff-full-4, 432e1a6 |
| SLVT share of cells | at most 28% | 2.1% | signoff-full-4, 432e1a6 |
| die area | at most 26,100 um2 | 26,059 um2 | signoff-full-4, 432e1a6 |
| utilization routed, region density | at most 70% | 75.6%, 75.3%, **open** | signoff-full-4, 432e1a6 |
| static IR drop | at most 3% per rail | 1.07% VDD, 1.22% VSS (own check; sign-off's check stops, **open**) | signoff-full-4, 432e1a6 |
| router markers, DRC, LVS | none | 3 router, **open**; DRC and LVS clean | signoff-full-4, 432e1a6 |
| cells | about 50,000, at most 100,000 | 72,464 synthesized | signoff-full-4, 432e1a6 |
| bench coverage, mutants | 90%; 26 of 30, 14 of 20 | not measured while the mixed run fails, **open** | signoff-full-4, 432e1a6 |

## What is closed and what is open

Closed: the specification of several grants per queue and of the release
queues, its review (rows G1 to G6) and its Murphi and reference models, the
RTL and bench of that change, the register file pin access with the kit's
own abstract, the power grid's M6 width rule and drop, the macro clock lead,
the cause of the function change after placement (the scan stitch), the
timing ECO stage and its rounds on the router's last markers, the hand-off
views (`make handoff`, read back in run handoff-readback) and CI run side by
side in about 13 minutes.

Open, each in signoff/pending: model findings M3 and M4, whose fixes are in
the specification and the models but not yet in the RTL and bench (the mixed
run shows M3); the rate-limited grant rate (800 of 1,000, review row S5);
utilization and region density over 70% on the frozen outline; the
sign-off's power and drop checks, which stop on the locked register file
power of 0.0 mW; the run record; coverage and mutants. The timing models are
optimistic on the two reset inputs (run handoff-readback).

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
