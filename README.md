# Eulytite-SQS

Eulytite-SQS is the send queue scheduler of one port of a 400G RDMA NIC. Host
doorbells mark up to 4,096 send queues ready in eight traffic classes, one
engine per class picks ready queues by weighted deficit round robin, and
grants go to the WQE fetch engine at up to one a cycle. Completions from the
transmit engine charge the bytes sent and clear fences, and rate-limited
queues wait in a 512-slot timing wheel. The block is one flat ASAP7 level,
`sqs`, at 900 MHz, with about 84,500 cells and 22
`fakeregfile_128x64` register files.

![Routed layout](doc/images/routed.png)

This is release 2.4. Its RTL, constraints and layout are release 2.3's, a
new layout on release 2.1's outline, pins and flow, and release 2.4 adds the
directed case `charge_own_count` to the testbench of directed cases and to
the sign-off's second bench. Release 2.3's RTL added three changes to
release 2.1's. The slot time hold, which release 2.2 made as a metal-only
ECO (design review, row W4), is in the RTL. Each class engine offers the
crossbar its oldest visit whose bank is open to visits, instead of always
its oldest, so that one bank that the wheel or its update queue keeps busy
no longer stops a whole class: with every queue of two classes of one leaf
memory rate limited, the grant link had fallen to 970 to 997 per mille in
four of six random queue sets. And the leaf search of a class gets a read
after four read slots lost for want of credits, so that queues whose
release found the release queue full are still visited when releases come
faster than the link carries.

Release 2.4 is **signed off**: its whole sign-off run, release-2.4, ended
SIGNOFF PASS with 28 checks passed. The mutant check caught 26 of 30, where
release 2.3's run had caught 25 and failed. tb/pending is empty.
The release bars (`signoff run --release`, run release-2.4-bars) are not
met: at a release the sign-off counts the main testbench alone, which is
locked, and it catches 24 of 30 mutants against 26. Every other release bar
passed, the record included.

Since release 2.4 the interface states that a class's grants can leave
increasing queue order where a visit's bank is busy, as they have since
release 2.3 (run class-order), and the directed case `class_order` checks
that the grants within each bank keep their order. Neither changes the RTL,
the layout or the sign-off's configuration.

The scripts, patches and configuration of release 2.2's ECO (flow/eco.mk,
flow/eco_signoff.mk, tools/eco.mk, eco/, signoff/sqs_eco.toml) are out of
the build, the tests and CI, since the new layout carries its change in the
RTL. They run at commit 15c4874, where `make signoff` builds release 2.1's
layout and the ECO layout and signs off both.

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
| 2.3 | 8b8693f (the record of run release-2.3), layout from 385348d, sign-off at e91b885 | release-2.3 | new layout with the slot time hold, the visit offer by open bank and the leaf search's patience in the RTL | SIGNOFF FAIL on the mutant figure alone (25 of 30), now listed |
| 2.4 | fa51667 (the record of run release-2.4), layout from 385348d, sign-off at d6cabb3 | release-2.4 | release 2.3's layout, with the directed case `charge_own_count` in the second bench | SIGNOFF PASS |

To rebuild a release, check out its commit and run `make signoff` there. At
release 2.2 (15c4874) and at release 1.2 (3885cba) that builds the frozen
release's layout, applies the patches of eco/ to a copy, builds the ECO
layout on the frozen final database and runs both sign-off configurations,
`sqs` and `sqs_eco`. From release 2.3 on it builds one layout and runs
`sqs`.

## Targets and measured results

The release 2.4 column is from run release-2.4 (the sign-off of the layout
built from 385348d, which run release-2.3 signed off first with the same
figures but the mutant check's) and the release 2.1 column from run
release-2.1; the records are in runs/.

| target | limit | release 2.4 | release 2.1 |
|---|---|---|---|
| grant rate, two classes | at least 1,000 per mille while each completion charges no more than its grant's budget | 1,000 | 1,000 |
| grant rate, one class | at least 500 per mille, on the same condition | 500 | 500 |
| grant rate, one queue in each of two classes | at least 1,000 per mille, on the same condition | 1,000 | 1,000 |
| grant rate, one queue alone | at least 500 per mille, on the same condition | 500 | 500 |
| grant rate, all queues rate limited | at least 1,000 per mille, on the same condition | 1,000 in the bench; 1,000 in every set of `rate_limited_pair` (seeds 1 to 30, and five other pairs of classes) | 1,000 in the bench; 970.4 to 997.4 in four of six sets of `rate_limited_pair` (on release 2.1 with the slot time hold, 4b4ea7f) |
| idle doorbell to grant | at most 12 cycles | 10 | 10 |
| setup at SS, hold at FF | not negative | +38.4 ps (reset path to `cpl_ready`), +11.5 ps | +27.7 ps (reset path to `cpl_ready`; +59.7 ps between registers), +12.0 ps |
| clock insertion at every sink, SS | at most 350 ps | 311.1 ps | 334.6 ps |
| clock skew | at most 80 ps | 28.0 ps (SS), 19.7 ps (FF) | 24.2 ps (SS), 22.4 ps (FF) |
| register file clock pins ahead of their flops | at most 15 ps | 11.9 ps (SS), 7.4 ps (FF) | 7.3 ps (SS), 4.6 ps (FF) |
| hold buffers | under 10% of cell area | 6.87% | 7.06% |
| SLVT share of cells | at most 28% | 12.2% | 11.3% |
| starting utilization | 53% (design specification) | 57.0% on the kept outline | 56.3% |
| spare cells | about 1% | 768 in 96 clusters (0.91% of synthesized cells) | 768 (0.93% of synthesized cells) |
| die area | at most 35,000 um2 | 34,795 um2 | 34,795 um2 |
| static IR drop | at most 3% | 1.19% (VDD), 1.30% (VSS) | 1.17% (VDD), 1.32% (VSS) |
| router markers, DRC, LVS | none | none, clean, clean | none, clean, clean |
| cells | about 50,000, at most 100,000 | 84,509 synthesized | 82,566 synthesized |
| bench coverage | at least 90% | 99.37% of lines, 98.27% of branches | 99.36% of lines, 98.23% of branches |
| mutants caught | at least 85%, control logic 70% | 26 of 30 (86.7%), control 18 of 20 (90%), with the directed cases as a second bench; 24 of 30 (80%) by the main bench alone | 27 of 30 (90%), control 18 of 20 (90%) |
| bench runs on RTL and netlists | all pass | 12 of 12, and the directed cases as a second bench in the mutant and coverage checks | 12 of 12 |
| hand-off views read back | within 2 ps | 24 of 24 port comparisons, at most 0.83 ps | 24 of 24, at most 1.48 ps |

The starting utilization is 4 points above the 53% that the outline was
derived for, because the netlist grew on the outline of release 1.2, which
was kept with its pins (floorplan document, Core size; design
specification, Planned size). The routed utilization is 63.2% and the highest region density 65.0% (62.4% and 60.3% in release 2.1).

## What is closed and what is open

Closed after release 2.4 (runs/class-order.rst):

- The interface's Scheduling section said that each engine visits its
  class's ready queues in increasing queue order. Beside a rate-limited
  class, 6 to 18 of 1,000 grants of a class in each of eight queue sets
  leave that order on the RTL of releases 2.3 and 2.4, and none on release
  2.2's. The section now says that a visit whose bank is busy can be passed
  by the class's later visits to other banks, and `class_order` in
  `make test` requires the grants within each bank to keep their order.

Closed in release 2.4 (runs/release-2.4.rst):

- The mutant figure. The directed case `charge_own_count` checks that a
  charge's wait from its entry into its bank's queue does not depend on its
  place there, and catches mutant 6, whose charge in the last place of bank
  6's queue stops counting. The mutant check caught 26 of 30, and the whole
  sign-off ended SIGNOFF PASS.

Closed in release 2.3 (runs/release-2.3.rst):

- The grant rate with every queue of two classes rate limited holds at one
  grant a cycle for classes that share a leaf memory. The directed case
  `rate_limited_pair` fails in four of its six queue sets on the sources
  before the change and passes all of them after it.
- The slot time hold of release 2.2 is in the RTL, with `long_park_hold`
  in the directed cases.
- The reset assertion crossings stand in the sign-off configuration with
  the minimum reset lengths as their condition, and the interface, the
  integration notes and the specification state the completion counters,
  initialization reads, the time a register write takes effect, `pclk`
  stopping, the flag window and the conditions of the grant rates as the
  block behaves.

Open, and listed in runs/release-2.4.rst (tb/pending is empty, since no check of the sign-off fails):

- The release bars: the mutant figure by the main testbench alone is 24 of
  30 (80%) against 26. Mutants 3 and 6 are caught only by the directed
  cases, which count in the sign-off but not at a release. The main
  testbench is locked, and its twelve runs, the most that the locked limits
  allow, were chosen among its tests and seeds for the mutants they catch.
- Mutants 12, 19, 25 and 26 survive, above the bar. Mutant 12 (the test
  enable of a counter's clock gate) is caught by the project's scan shift
  check but by no bench, 25 is overwritten before any use, 19 left eight
  rate probes unchanged, and 26 changes the order of released queues'
  grants, which no stated bound covers.
- `charge_own_count` allows 3 cycles where the sources spread by 2.
- The testbench's 64-cycle flag and class windows are shorter than the
  bounds that the specification derives (143 + 8n). Its mixed runs pass on
  the kept sources, but two of three other patiences of the leaf search
  failed them by up to 6 cycles, and the patience of four was chosen with
  them.
- The two-rate-code run gives 524 per mille, against 528 on the sources
  before the change.
- At 400 rate-limited queues, twice the rate that the link carries, the
  rate holds at 1,000 per mille, but three of eight sets fail the case's
  drain allowance, and `cpl_ready` then holds completions back past the
  128-cycle answer that the rate is specified for.
- `NUM_CLASSES` below 8 was run with `rate_limited_pair` only as probes on
  a scratch copy of the directed bench (1,000 per mille with 4 and with 2
  classes), not in `make test`.
- Review rows E5 and E6 have no bench case.

## Using the repository

| command | what it does |
|---|---|
| `make test` | reference model tests, the bench's runs in the simulator, the directed cases of earlier failures (reset edges, four-state runs, the charge wait case), the bench of directed cases (tb/run_cases.sh) and the failing cases of the project's own checks |
| `make bench-directed-faults` | each directed case on a copy of the sources with the fault it is written against, which it must catch (outside `make test`) |
| `make bench-sweep` | `test=mixed` seeds 1 to 100 and `test=apb` and `test=backpressure` seeds 1 to 20, with one line a run and the failing runs named (outside `make test`; the failing seeds of release 2.1 are traced in run release-2.2-traces, with monitors in tests/traces) |
| `make bench-sweep-fails` | the sweep on a copy whose bench has a too-short watchdog, which it must fail |
| `make model` | the Murphi models (needs Debian's `rumur`; outside CI) |
| `make synth floorplan place` | synthesis and layout through detailed placement, under build/ |
| `make ci-flow` | placement, the equivalence proofs, the scan shift and unknown-value checks, the early sign-off and the floorplan check |
| `make gds` | the layout through routing, the timing ECO stage, fill and GDS |
| `make handoff` | the hand-off views, described in doc/integration.rst |
| `make handoff-readback` | the hand-off views read back, with port paths through the timing models compared with the routed block in both timers |
| `make cells-by-unit` | the cells of each unit, from a synthesis that keeps the units apart |
| `make signoff` | everything from a clean checkout to the layout, the sign-off command on `sqs` and the project's clock and cell checks |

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
