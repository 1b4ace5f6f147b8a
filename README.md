# Eulytite-SQS

Eulytite-SQS is the send queue scheduler of one port of a 400G RDMA NIC. Host
doorbells mark up to 4,096 send queues ready in eight traffic classes, one
engine per class picks ready queues by weighted deficit round robin, and
grants go to the WQE fetch engine at up to one a cycle. Completions from the
transmit engine charge the bytes sent and clear fences, and rate-limited
queues wait in a 512-slot timing wheel. The block is one flat ASAP7 level,
`sqs`, at 900 MHz, with about 83,000 cells and 22
`fakeregfile_128x64` register files.

![Routed layout](doc/images/routed.png)

This is release 2.1, and the block is **signed off**: its release run,
release-2.1, gives SIGNOFF PASS. Release 2.1 is release 2.0's design with
the reset synchronizers' test bypass written so that the functional mode's
case analysis cuts it, and with the handshake outputs cut by the reset
inputs directly, which closed the reset path to `cpl_ready` that release
2.0 missed by 12.0 ps. Its timing wheel advances the slot time every
`RATE_SLOT` cycles without waiting for drains, its engines take released
queues in every cycle, and each class has eight grant credits, so the
rate-limited workload fills the grant link (1,000 per mille). The layout
keeps release 1.2's outline and pins and carries 768 spare cells for later
metal-only ECOs. The sign-off's release bars
(`signoff run --release`) passed on the same build.

The RTL is frozen at commit 60be1df. Later commits change documents,
tests, the sign-off configuration, the pending list and one comment in the
constraints only.

## Releases

Tags do not reach the delivered repository, so each release is named by its
commit.

| release | commit | run | layout | verdict |
|---|---|---|---|---|
| 1.0 | 2263028 (tagged v1.0), layout and sign-off from 41664c4 | release-1.0 | first full layout | SIGNOFF OPEN, power, drop and goals open |
| 1.1 | 2236bed (tagged v1.1), layout from 0f527ea, sign-off at 0e7573c | release-1.1 | new outline, eight park credits | SIGNOFF OPEN, rate-limited goal open |
| 1.2 | 3885cba, layout and sign-off from 8d0a299 to 58d4051 | release-1.2 | release 1.1 with the charge wait ECO | SIGNOFF OPEN for `sqs` and `sqs_eco`, rate-limited goal open |
| 2.0 | e2c3b4b, layout and sign-off from 693dc98 | release-2.0 | new wheel and engines on release 1.2's outline, spare cells | SIGNOFF FAIL: reset path slack, mutants and record |
| 2.1 | 93706f0 (a5bfaf3 with the figures that its run recorded), layout from a clean clone of 0f6103f, sign-off with `--record` at a5bfaf3, release bars on 93706f0's sources and figures | release-2.1 | release 2.0 with the new reset bypass | SIGNOFF PASS |

To rebuild an earlier release, check out its commit and run `make signoff`
there: at release 1.2 (3885cba) that builds release 1.1's layout, applies the
ECO patch of eco/ and runs both sign-off configurations, `sqs` and `sqs_eco`.

## Targets and measured results

Every figure is from run release-2.1, whose record is in
runs/release-2.1.rst.

| target | limit | measured |
|---|---|---|
| grant rate, two classes | at least 1,000 per mille | 1,000 |
| grant rate, one class | at least 500 per mille | 500 |
| grant rate, one queue in each of two classes | at least 1,000 per mille | 1,000 |
| grant rate, one queue alone | at least 500 per mille | 500 |
| grant rate, all queues rate limited | at least 1,000 per mille | 1,000 |
| idle doorbell to grant | at most 12 cycles | 10 |
| setup at SS, hold at FF | not negative | +27.7 ps (reset path to `cpl_ready`; +59.7 ps between registers), +12.0 ps |
| clock insertion at every sink, SS | at most 350 ps | 334.6 ps |
| clock skew | at most 80 ps | 24.2 ps (SS), 22.4 ps (FF) |
| register file clock pins ahead of their flops | at most 15 ps | 7.3 ps (SS), 4.6 ps (FF) |
| hold buffers | under 10% of cell area | 7.06% |
| SLVT share of cells | at most 28% | 11.3% |
| utilization routed, region density | at most 70% | 62.4%, 60.3% |
| spare cells | about 1% | 768 (0.93% of synthesized cells) |
| die area | at most 35,000 um2 | 34,795 um2 |
| static IR drop | at most 3% | 1.17% (VDD), 1.32% (VSS) |
| router markers, DRC, LVS | none | none, clean, clean |
| cells | about 50,000, at most 100,000 | 82,566 synthesized |
| bench coverage | at least 90% | 99.36% of lines, 98.23% of branches |
| mutants caught | at least 85%, control logic 70% | 27 of 30 (90%), control 18 of 20 (90%) |
| bench runs on RTL and netlists | all pass | 12 of 12 |
| hand-off views read back | within 2 ps | 24 of 24 port comparisons, at most 1.48 ps |

## What is closed and what is open

Closed in release 2.1:

- The reset path from `rst_n` to `cpl_ready`: +27.7 ps at SS, against
  -12.0 ps in release 2.0 (specification, Resets).
- Mutants: 27 of 30. The bench's runs were chosen again with the mutated
  bench of release 2.0's sign-off run (tb/README.rst, Mutants).
- The hand-off timing models agree with the routed block within 2 ps at all
  24 port comparisons in both timers.
- runs/signoff.csv holds release 2.1's figures, written by the release
  run's `--record`.

Closed in release 2.0 and kept: the rate-limited grant rate of 1,000 per
mille (run bench-rate-4; review rows W1 to W8 and E1 to E7), the charge
age rule in the sources, hold at the 10 ps margin at every endpoint, the
spare cells (floorplan document, Spare cells) and the bench of directed
cases (tb/README.rst).

Nothing is open in tb/pending. Weaknesses that no failing check shows are
listed in runs/release-2.1.rst: surviving mutants 3 and 25 and the clock
gate mutant, the bench's run time over 40 s, failing seeds of runs that the
sign-off does not run, and review rows W4 and W8.

## Using the repository

| command | what it does |
|---|---|
| `make test` | reference model tests, the bench's runs in the simulator, the directed cases of earlier failures (reset edges, four-state runs, the charge wait case), the bench of directed cases (tb/run_cases.sh), and the failing cases of the project's own checks |
| `make bench-directed-faults` | each directed case on a copy of the sources with the fault it is written against, which it must catch (outside `make test`) |
| `make bench-sweep` | `test=mixed` seeds 1 to 100 and `test=apb` and `test=backpressure` seeds 1 to 20, with one line a run and the failing runs named (outside `make test`; the failing seeds of release 2.1 are traced in run release-2.2-traces, with monitors in tests/traces) |
| `make bench-sweep-fails` | the sweep on a copy whose bench has a too-short watchdog, which it must fail |
| `make model` | the Murphi models (needs Debian's `rumur`; outside CI) |
| `make synth floorplan place` | synthesis and layout through detailed placement, under build/ |
| `make ci-flow` | placement, the equivalence proofs, the scan shift and unknown-value checks, the early sign-off and the floorplan check |
| `make gds` | the layout through routing, the ECO stage, fill and GDS |
| `make eco-layout` | a functional ECO of the patches in eco/ on the routed database, for a later release (release 2.1 has none) |
| `make handoff` | the hand-off views, described in doc/integration.rst |
| `make handoff-readback` | the hand-off views read back, with port paths through the timing models compared with the routed block in both timers |
| `make cells-by-unit` | the cells of each unit, from a synthesis that keeps the units apart |
| `make signoff` | everything from a clean checkout to the layout, the sign-off command and the project's own layout checks |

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
| Eulytite-SQS testbench | tb/README.rst |
| Eulytite-SQS runs | runs/index.rst |
| Tools | tools/README.rst |
