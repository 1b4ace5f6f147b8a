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

This is release 2.2. It is release 2.1's layout with one functional change
made as a metal-only ECO from the spare cells that release 2.0 placed: a slot
period of the timing wheel that ends while the oldest park of a class is not
admitted passes without an advance of the slot time, so that parks of long
intervals are admitted within a stated bound and no longer hold back their
class's queues without a rate limit (design review, row W4). Nineteen spare
cells were connected and the changed nets routed again; no cell was added,
removed, resized or moved, fill included. Release 2.1's RTL, bench and
scripts stay as they were, so that `make` rebuilds its database byte for
byte, and the RTL and test changes are patches in eco/ that `make` applies to
a copy. The ECO's configuration `sqs_eco` holds the layout to release 2.1's
final database. Its first sign-off run failed only the mutant figure (25 of
30 against 26), because the bench copy now judges flag windows by the bound
that the specification derives, which two mutants that release 2.1's
64-cycle windows caught no longer overrun. A new lone-queue check then
caught one of them, and the second run met every bar, with 26 of 30, but
gave SIGNOFF FAIL on the pending row of that item, which had not been
removed before it. The row is removed, no run has been made since, and
release 2.2 is **not signed off**.

Release 2.1 (configuration `sqs`) stays signed off as released: its release
run, release-2.1, gave SIGNOFF PASS, and its RTL is frozen at commit 60be1df.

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
| 2.2 | 2d1e7a0 (the records of both runs), ECO layout and sign-off of `sqs_eco` from 004755a and again from c6e142e | release-2.2 | release 2.1's layout with the slot time hold as a metal-only ECO from 19 spare cells | `sqs_eco` SIGNOFF FAIL: first run on the mutant figure (25 of 30), second run on its stale pending row with every bar met; `sqs` as released in 2.1 |

To rebuild a release, check out its commit and run `make signoff` there. From
release 2.2 on, and at release 1.2 (3885cba), that builds the frozen
release's layout, applies the patches of eco/ to a copy, builds the ECO
layout on the frozen final database and runs both sign-off configurations,
`sqs` and `sqs_eco`.

## Targets and measured results

The release 2.2 column is from run release-2.2 (configuration `sqs_eco`, the
ECO layout) and the release 2.1 column from run release-2.1; both records
are in runs/.

| target | limit | release 2.1 | release 2.2 |
|---|---|---|---|
| grant rate, two classes | at least 1,000 per mille while each completion charges no more than its grant's budget | 1,000 | 1,000 |
| grant rate, one class | at least 500 per mille, on the same condition | 500 | 500 |
| grant rate, one queue in each of two classes | at least 1,000 per mille, on the same condition | 1,000 | 1,000 |
| grant rate, one queue alone | at least 500 per mille, on the same condition | 500 | 500 |
| grant rate, all queues rate limited | at least 1,000 per mille, on the same condition | 1,000 | 1,000 |
| idle doorbell to grant | at most 12 cycles | 10 | 10 |
| setup at SS, hold at FF | not negative | +27.7 ps (reset path to `cpl_ready`; +59.7 ps between registers), +12.0 ps | +19.7 ps (between registers, through the held advance; +25.3 ps on the reset path), +12.0 ps |
| clock insertion at every sink, SS | at most 350 ps | 334.6 ps | 334.5 ps |
| clock skew | at most 80 ps | 24.2 ps (SS), 22.4 ps (FF) | 24.2 ps, 22.5 ps |
| register file clock pins ahead of their flops | at most 15 ps | 7.3 ps (SS), 4.6 ps (FF) | 7.3 ps, 4.6 ps |
| hold buffers | under 10% of cell area | 7.06% | 7.06% |
| SLVT share of cells | at most 28% | 11.3% | 11.3% |
| starting utilization | 53% (design specification) | 56.3% on the kept outline | the same layout |
| spare cells | about 1% | 768 (0.93% of synthesized cells) | 768, 19 of them connected by the ECO |
| die area | at most 35,000 um2 | 34,795 um2 | 34,795 um2 |
| static IR drop | at most 3% | 1.17% (VDD), 1.32% (VSS) | 1.32% |
| router markers, DRC, LVS | none | none, clean, clean | none, clean, clean |
| cells | about 50,000, at most 100,000 | 82,566 synthesized | the same netlist, 19 spares connected |
| bench coverage | at least 90% | 99.36% of lines, 98.23% of branches | 99.36%, 98.24% |
| mutants caught | at least 85%, control logic 70% | 27 of 30 (90%), control 18 of 20 (90%) | 26 of 30 (86.7%), control 18 of 20 (90%), in the second run (25 of 30 in the first) |
| bench runs on RTL and netlists | all pass | 12 of 12 | 12 of 12, on the patched bench |
| hand-off views read back | within 2 ps | 24 of 24 port comparisons, at most 1.48 ps | 24 of 24, at most 1.48 ps |
| ECO cells added, removed, resized, moved | none (metal only) | | 0, 0, 0, 0; 969 nets rerouted |

The starting utilization is 3.3 points above the 53% that the outline was
derived for, because release 2.0's netlist grew on the outline of release
1.2, which was kept with its pins (floorplan document, Core size). The
routed utilization and the highest region density are 62.4% and 60.3% in
both releases.

## What is closed and what is open

Closed in release 2.2 (runs/release-2.2.rst):

- Review row W4: the slot time hold, in the specification, the interface,
  the reference model and the ECO, with the directed case `long_park_hold`
  seen failing on release 2.1's wheel. Review row W8 was closed without a
  change, since its case gives the 52-cycle bound. A reading of the change
  by a reader without part in it found five faults in the text (rows H1 to
  H5), which the specification answers.
- Every failing seed of release 2.1's sweep (18 of 140 runs) is traced to
  a bench allowance shorter than a bound that the specification derives or
  to a bench expectation that the rules do not support, with no fault of
  the block (run release-2.2-traces). The ECO's bench copy takes the derived
  bounds, and the sweep passes every run on it.
- The ECO is metal-only: 19 spare cells connected, no cell added, removed,
  resized or moved, the frozen check passed, the ECO netlist proved equal to
  the patched RTL, the scan shift and four-state runs passed, and the
  hand-off views read back within 2 ps.
- Mutants 3 and 5 are caught in the sign-off's runs, and mutant 104 by the
  wheel lap of `make eco-bench-lap`. The twelve bench runs took 36.6 s in
  run release-2.2.

Open, and listed in runs/release-2.2.rst (tb/pending is empty):

- No single run of `sqs_eco` has given SIGNOFF PASS: the second run met every
  bar (mutants 26 of 30) but failed on a pending row left from the first,
  which is now removed. The next run, and the release bars, are still to be
  made. Mutants 12, 19, 25 and 26 survive.
- The equivalence checker gave no answer on the ECO netlist against release
  2.1's RTL; the difference is shown by simulation.
- A queue without a rate limit in a class whose park credits blocked parks
  hold still waits, within a derived bound of 266,600 cycles, instead of
  never.
- The sign-off of `sqs` was not run again for release 2.2 (its inputs are
  release 2.1's, rebuilt byte for byte), and no clean clone ran `make signoff`
  for both configurations.
- Review rows E5 and E6 have no bench case.

## Using the repository

| command | what it does |
|---|---|
| `make test` | reference model tests, the bench's runs in the simulator, the directed cases of earlier failures (reset edges, four-state runs, the charge wait case), the bench of directed cases (tb/run_cases.sh), the failing cases of the project's own checks, and on the ECO's patched copy the model tests and directed cases, with `long_park_hold` seen failing on the frozen wheel |
| `make bench-directed-faults` | each directed case on a copy of the sources with the fault it is written against, which it must catch (outside `make test`) |
| `make bench-sweep` | `test=mixed` seeds 1 to 100 and `test=apb` and `test=backpressure` seeds 1 to 20, with one line a run and the failing runs named (outside `make test`; the failing seeds of release 2.1 are traced in run release-2.2-traces, with monitors in tests/traces) |
| `make bench-sweep-fails` | the sweep on a copy whose bench has a too-short watchdog, which it must fail |
| `make model` | the Murphi models (needs Debian's `rumur`; outside CI) |
| `make synth floorplan place` | synthesis and layout through detailed placement, under build/ |
| `make ci-flow` | placement, the equivalence proofs, the scan shift and unknown-value checks, the early sign-off and the floorplan check |
| `make gds` | the layout through routing, the ECO stage, fill and GDS |
| `make eco-layout` | the metal-only ECO: the patches of eco/ applied to a copy under build/eco_src, their change mapped onto spare cells of the final database and routed, under build/eco_final |
| `make signoff-eco` | the sign-off of `sqs_eco` and the ECO's own checks: equivalence with the patched RTL, the difference from the frozen netlist, the scan shift, the unknown-value runs, the four-state cases, the directed cases and the wheel lap on the patched copy |
| `make eco-bench-sweep` | the randomized sweep on the ECO's patched copy, where every run must pass |
| `make eco-handoff eco-handoff-readback` | the hand-off views of the ECO layout and their read-back |
| `make handoff` | the hand-off views, described in doc/integration.rst |
| `make handoff-readback` | the hand-off views read back, with port paths through the timing models compared with the routed block in both timers |
| `make cells-by-unit` | the cells of each unit, from a synthesis that keeps the units apart |
| `make signoff` | everything from a clean checkout to both layouts, the sign-off command on `sqs` and `sqs_eco` and the project's own checks |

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
