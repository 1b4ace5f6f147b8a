# Eulytite-SQS

Eulytite-SQS is the send queue scheduler of one port of a 400G RDMA NIC. Host
doorbells mark up to 4,096 send queues ready in eight traffic classes, one
engine per class picks ready queues by weighted deficit round robin, and
grants go to the WQE fetch engine at up to one a cycle. Completions from the
transmit engine charge the bytes sent and clear fences, and rate-limited
queues wait in a 512-slot timing wheel. The block is one flat ASAP7 level,
`sqs`, at 900 MHz, with about 50,000 cells and 22 `fakeregfile_128x64`
register files.

![Placed layout](doc/images/placed.png)

The block is **not signed off**. The layout has reached detailed placement;
the clock tree, routing and a whole sign-off run are open.

## Targets and measured results

| target | limit | measured | run, commit |
|---|---|---|---|
| grant rate, two classes | at least 1,000 per mille | see below | bench `test=workload` |
| grant rate, one class | at least 500 per mille | 500 | bench `test=workload`, d1ab7b7 |
| idle doorbell to grant | at most 12 cycles | 10 | bench `test=workload`, d1ab7b7 |
| setup slack at SS, placed, ideal clocks | within 5% of the period (-56 ps) | +86.2 ps | place-2, a68cf50 |
| utilization at the start | 53% | 54.8% placed | place-2, a68cf50 |
| region density | at most 70% | 56.6% | place-2, a68cf50 |
| cells | about 50,000 (ceiling 100,000) | 45,593 synthesized | place-2, a68cf50 |
| SLVT share of cells | at most 28% | 4.6% placed | place-2, a68cf50 |
| insertion delay, skew, hold buffers | 350 ps, 80 ps, 10% | not yet built | |
| IR drop | 3% per rail | not yet run | |

## What is closed and what is open

Closed: the specification (doc/), the Murphi models of the queue protocol and
the bank pipeline, the Python reference model, the whole RTL at full size,
the self-checking testbench with its twelve runs, constraints for both modes,
synthesis, the floorplan and placement with scan chains, and CI.

Open: see doc/design_review.rst for the review cases that stay open, and
signoff/pending and tb/pending for every check that does not pass yet.

## Using the repository

| command | what it does |
|---|---|
| `make test` | reference model tests, the bench's runs in the simulator, and the failing cases of the project's own checks |
| `make model` | the Murphi models (needs Debian's `rumur`; outside CI) |
| `make synth floorplan place` | synthesis and layout through detailed placement, under build/ |
| `make ci-flow` | placement, the equivalence proof, the early sign-off and the floorplan check |
| `signoff run signoff/sqs.toml` | the project's sign-off |

The test command is `make test`. The tools the project needs are the ones
named in tools/README.rst, Verilator, OpenROAD, KLayout, Python 3 with
pytest, and the sign-off command `signoff`, which is the project's sign-off:
only its SIGNOFF PASS signs the block off. build/ holds every result and is
never committed.

## Documents

- doc/specification.rst: the design, its units, pipelines, clocks, resets
  and test structures.
- doc/interface.rst: everything seen at the ports and registers.
- doc/floorplan.rst: floorplan, regions and their densities.
- doc/model_checking.rst: the Murphi models and what they found.
- doc/design_review.rst: the review table.
- runs/index.rst: the run table and records.
- tools/README.rst: tool versions and which tool runs each step.
