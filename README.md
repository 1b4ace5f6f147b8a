# Eulytite-SQS

Eulytite-SQS is the send queue scheduler of one port of a 400G RDMA NIC. Host
doorbells mark up to 4,096 send queues ready in eight traffic classes, one
engine per class picks ready queues by weighted deficit round robin, and
grants go to the WQE fetch engine at up to one a cycle. Completions from the
transmit engine charge the bytes sent and clear fences, and rate-limited
queues wait in a 512-slot timing wheel. The block is one flat ASAP7 level,
`sqs`, at 900 MHz, with about 51,000 cells after layout and 22
`fakeregfile_128x64` register files.

![Routed layout](doc/images/routed.png)

The block is **not signed off**. It has been placed, clocked, routed and
streamed to GDS, and a whole sign-off run has been made on it. Timing, the
clock tree, the bench, coverage, mutants, equivalence and gate-level
simulation pass in the run of record, signoff-full-3; routing, LVS, DRC and
IR drop fail, and every open item is listed with its figure in
signoff/pending.

The RTL is frozen at commit e8bbadd. From there on an RTL change needs a
reason from a report, a review or a failing test.

## Targets and measured results

Run names refer to the run table in runs/index.rst.

| target | limit | measured | run, commit |
|---|---|---|---|
| grant rate, two classes | at least 1,000 per mille | 1,000 | signoff-full-3, 4e176bb |
| grant rate, one class | at least 500 per mille | 500 | signoff-full-3, 4e176bb |
| idle doorbell to grant | at most 12 cycles | 10 | signoff-full-3, 4e176bb |
| grant rate, one queue in each of two classes | 1,000 per mille (review case S1) | 16, **open** | signoff-full-3, 4e176bb |
| grant rate, all queues rate limited | 1,000 per mille (review case S5) | 533, **open** | signoff-full-3, 4e176bb |
| setup slack at SS, functional mode | not negative | +114.9 ps | signoff-full-3, 4e176bb |
| hold slack at FF, functional mode | not negative | +4.7 ps | signoff-full-3, 4e176bb |
| clock insertion at every sink, SS | at most 350 ps | 267.2 ps | signoff-full-3, 4e176bb |
| clock skew | at most 80 ps | 28.9 ps (SS), 26.0 ps (FF) | signoff-full-3, 4e176bb |
| macro clock pins ahead of their flops | at most 15 ps | 15.2 ps at one pin at SS, **open** | signoff-full-3, 4e176bb |
| hold buffers | under 10% of cell area | 3.10% | signoff-full-3, 4e176bb |
| SLVT share of cells | at most 28% | 1.3% | signoff-full-3, 4e176bb |
| utilization at the start, region density | 53%, at most 70% | 55.8% routed, 57.9% | signoff-full-3, 4e176bb |
| static IR drop | at most 3% per rail | 3.67% VDD, 4.62% VSS, **open** | signoff-full-3, 4e176bb |
| router and DRC markers | none | 2,756 router, 87 DRC, **open** | signoff-full-3, 4e176bb |
| cells | about 50,000, at most 100,000 | 45,489 synthesized, 51,391 routed | signoff-full-3, 4e176bb |
| bench coverage | 90% of lines and branches | 99.7%, 99.0% | signoff-full-3, 4e176bb |
| mutants caught | 26 of 30, 14 of 20 | 27, 19 | signoff-full-3, 4e176bb |

## What is closed and what is open

Closed: the specification, the Murphi models of the queue protocol and the
bank pipeline, the Python reference model, the whole RTL at full size, the
self-checking testbench, constraints for both modes, synthesis, floorplan,
placement, scan chains, the clock tree, routing, fill, GDS, a whole sign-off
run and CI.

Open, each with its cause in signoff/pending and the review table: the router
markers, LVS shorts and most DRC markers at the register files' pin edges,
whose abstract starts its supply rails 0.024 um from the pins; the M6 pads of
the power via stacks; IR drop; and two throughput cases of the design review (S1, S5). The block's
abstract and timing model are not built yet.

## Using the repository

| command | what it does |
|---|---|
| `make test` | reference model tests, the bench's runs in the simulator, and the failing cases of the project's own checks |
| `make model` | the Murphi models (needs Debian's `rumur`; outside CI) |
| `make synth floorplan place` | synthesis and layout through detailed placement, under build/ |
| `make ci-flow` | placement, the equivalence proofs, the scan shift and unknown-value checks, the early sign-off and the floorplan check |
| `make gds` | the layout through routing, fill and GDS |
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
