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

This is release 2.0, and the block is **not signed off**. Release 2.0 is a
new frozen design laid out again on release 1.2's outline and pins. Its
timing wheel advances the slot time every `RATE_SLOT` cycles without waiting
for drains, its engines take released queues in every cycle, and each class
has eight grant credits, so the rate-limited workload fills the grant link
(1,000 per mille). The charge age rule of release 1.2's ECO is now in the
sources. The layout carries 768 spare cells for later metal-only ECOs. Its
release run, release-2.0, gives SIGNOFF FAIL: the reset path from `rst_n`
to `cpl_ready` misses setup by 12.0 ps, 24 of 30 mutants are caught against
85%, and the figures record still holds release 1.2's figures. The first two
are listed in tb/pending; the record needs a run with `--record`.

The RTL is frozen at commit de55dda. Later commits change documents, models,
tests and layout scripts only.

## Releases

Tags do not reach the delivered repository, so each release is named by its
commit.

| release | commit | run | layout | verdict |
|---|---|---|---|---|
| 1.0 | 2263028 (tagged v1.0), layout and sign-off from 41664c4 | release-1.0 | first full layout | SIGNOFF OPEN, power, drop and goals open |
| 1.1 | 2236bed (tagged v1.1), layout from 0f527ea, sign-off at 0e7573c | release-1.1 | new outline, eight park credits | SIGNOFF OPEN, rate-limited goal open |
| 1.2 | 3885cba, layout and sign-off from 8d0a299 to 58d4051 | release-1.2 | release 1.1 with the charge wait ECO | SIGNOFF OPEN for `sqs` and `sqs_eco`, rate-limited goal open |
| 2.0 | e2c3b4b, layout and sign-off from 693dc98 | release-2.0 | new wheel and engines on release 1.2's outline, spare cells | SIGNOFF FAIL: reset path slack, mutants and record |

To rebuild an earlier release, check out its commit and run `make signoff`
there: at release 1.2 (3885cba) that builds release 1.1's layout, applies the
ECO patch of eco/ and runs both sign-off configurations, `sqs` and `sqs_eco`.

## Targets and measured results

Every figure is from run release-2.0, whose record is in
runs/release-2.0.rst.

| target | limit | measured |
|---|---|---|
| grant rate, two classes | at least 1,000 per mille | 1,000 |
| grant rate, one class | at least 500 per mille | 500 |
| grant rate, one queue in each of two classes | at least 1,000 per mille | 1,000 |
| grant rate, one queue alone | at least 500 per mille | 500 |
| grant rate, all queues rate limited | at least 1,000 per mille | 1,000 |
| idle doorbell to grant | at most 12 cycles | 10 |
| setup at SS, hold at FF | not negative | -12.0 ps on the reset path to `cpl_ready`, **open**; +11.9 ps |
| clock insertion at every sink, SS | at most 350 ps | 329.0 ps |
| clock skew | at most 80 ps | 39.3 ps (SS), 29.3 ps (FF) |
| register file clock pins ahead of their flops | at most 15 ps | 14.3 ps (SS), 12.2 ps (FF) |
| hold buffers | under 10% of cell area | 6.72% |
| SLVT share of cells | at most 28% | 10.0% |
| utilization routed, region density | at most 70% | 62.5%, 62.1% |
| spare cells | about 1% | 768 (0.93% of synthesized cells) |
| die area | at most 35,000 um2 | 34,795 um2 |
| static IR drop | at most 3% | 1.09% |
| router markers, DRC, LVS | none | none, clean, clean |
| cells | about 50,000, at most 100,000 | 82,838 synthesized |
| bench coverage | at least 90% | 99.36% of lines, 98.24% of branches |
| mutants caught | at least 85%, control logic 70% | 24 of 30 (80%), **open**; control 90% |
| bench runs on RTL and netlists | all pass | 12 of 12 |

## What is closed and what is open

Closed in this release:

- The rate-limited grant rate: 1,000 per mille. The wheel's slot time never
  waits for drains (specification, Timing wheel), and the engines take
  released queues in every cycle with eight grant credits (run
  bench-rate-4). The wheel was reviewed twice and the engine changes once;
  their faults are rows W1 to W8 and E1 to E7 of the design review. The
  reference model and a new Murphi model of the wheel follow the new rules.
- The charge age rule is in the sources, and `test=charge_wait` is among the
  sign-off's bench runs.
- Hold repair reaches the flow's 10 ps margin at every endpoint in both modes
  at both corners.
- 768 spare cells for metal-only ECOs (floorplan document, Spare cells).
- A bench of directed cases (tb/README.rst): mutant 5's stuck search index,
  eight rate-limited classes, a derived bound for review row P1, the charge
  wait faults C1 and C4, and a derived window for fence and order flags.

Open, each in tb/pending:

- The reset path from `rst_n` to `cpl_ready`, 12.0 ps short at SS.
- Mutants: 24 of 30 caught.
- The hand-off timing models differ from the routed block in the sign-off's
  timer by more than 2 ps on 7 of 24 port comparisons, at most 6.16 ps.
- The sign-off's record check needs a whole run with `--record`.

Weaknesses that no failing check shows are listed in runs/release-2.0.rst.

## Using the repository

| command | what it does |
|---|---|
| `make test` | reference model tests, the bench's runs in the simulator, the directed cases of earlier failures (reset edges, four-state runs, the charge wait case), the bench of directed cases (tb/run_cases.sh), and the failing cases of the project's own checks |
| `make bench-directed-faults` | each directed case on a copy of the sources with the fault it is written against, which it must catch (outside `make test`) |
| `make model` | the Murphi models (needs Debian's `rumur`; outside CI) |
| `make synth floorplan place` | synthesis and layout through detailed placement, under build/ |
| `make ci-flow` | placement, the equivalence proofs, the scan shift and unknown-value checks, the early sign-off and the floorplan check |
| `make gds` | the layout through routing, the ECO stage, fill and GDS |
| `make eco-layout` | a functional ECO of the patches in eco/ on the routed database, for a later release (release 2.0 has none) |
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
