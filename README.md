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

This is release 1.2, and the block is **not signed off**. Release 1.2 is
the layout of release 1.1 with one functional ECO, which fixes a fault of
the bank crossbar: each queued completion now counts its own wait for its
bank, so a completion behind others of a busy bank no longer waits 16
cycles for each of them. The frozen design's RTL and scripts are those of
release 1.1, the fix is the patch in eco/, and the ECO carries it into the
routed database of release 1.1 without moving a cell. Its release run,
release-1.2, gives SIGNOFF OPEN for both sign-off configurations, the
frozen design (`sqs`) and the ECO layout (`sqs_eco`), with only the
rate-limited goal failing, which is listed. The ECO layout is the one
handed over.

## Releases

Tags do not reach the delivered repository, so each release is named by its
commit.

| release | commit | run | layout | verdict |
|---|---|---|---|---|
| 1.0 | 2263028 (tagged v1.0), layout and sign-off from 41664c4 | release-1.0 | first full layout | SIGNOFF OPEN, power, drop and goals open |
| 1.1 | 2236bed (tagged v1.1), layout from 0f527ea, sign-off at 0e7573c | release-1.1 | new outline, eight park credits | SIGNOFF OPEN, rate-limited goal open |
| 1.2 | 3885cba, layout and sign-off from 8d0a299 to 58d4051 | release-1.2 | release 1.1 with the charge wait ECO | SIGNOFF OPEN for `sqs` and `sqs_eco`, rate-limited goal open |

## Targets and measured results

Every figure is from run release-1.2 on the ECO layout (configuration
`sqs_eco`), whose record is in runs/release-1.2.rst and whose recorded
figures are in runs/signoff.csv.

| target | limit | measured |
|---|---|---|
| grant rate, two classes | at least 1,000 per mille | 1,000 |
| grant rate, one class | at least 500 per mille | 500 |
| grant rate, one queue in each of two classes | at least 1,000 per mille | 1,000 |
| grant rate, one queue alone | at least 500 per mille | 500 |
| grant rate, all queues rate limited | at least 1,000 per mille | 849, **open** |
| idle doorbell to grant | at most 12 cycles | 10 |
| setup at SS, hold at FF | not negative | +3.3 ps (+63.4 ps between registers), +7.4 ps |
| clock insertion at every sink, SS | at most 350 ps | 318.7 ps |
| clock skew | at most 80 ps | 30.0 ps (SS), 28.3 ps (FF) |
| register file clock pins ahead of their flops | at most 15 ps | 9.8 ps (SS), 8.3 ps (FF) |
| hold buffers | under 10% of cell area | 4.93% |
| SLVT share of cells | at most 28% | 8.5% |
| die area | at most 35,000 um2 | 34,795 um2 |
| utilization routed, region density | at most 70% | 57.7%, 59.2% |
| static IR drop | at most 3% per rail | 1.27% VDD, 1.05% VSS |
| router markers, DRC, LVS | none | none, clean, clean |
| cells | about 50,000, at most 100,000 | 75,548 synthesized (patched RTL) |
| bench coverage | at least 90% | 99.78% of lines, 98.83% of branches |
| mutants caught | at least 85%, control logic 70% | 26 of 30, 19 of 20 |
| bench runs on RTL and netlists | all pass | 12 of 12, gate-level 24 of 24 items |
| ECO against release 1.1 (frozen check) | ports, pins, outline, placement and clock tree kept | 736 cells added, 45 removed, none resized or moved, 2,341 nets rerouted |

## What is closed and what is open

Closed in this release:

- The three failing runs of release 1.1 have a cause and a permanent case
  in `make test`. The quiet deficit checks of `test=reset` (with the resets
  between clock edges run early) and of the four-state `test=apb,seed=3`
  were the bench's: it left out visits that add a quantum without a grant,
  which the specification allows. The four-state traffic of `test=apb` and
  `test=class` parted from Verilator's at a random draw whose order the
  language leaves open and at two races around APB resets, all fixed in the
  bench. The shifted traffic of `test=class` showed a fault of the block.
- The block fault: a completion could wait 16 cycles for each completion of
  its bank ahead of it, more than 100 cycles in all, which broke the grant
  bound of the interface specification. The specification now counts each
  charge's wait from its entry into its bank's queue and bounds the wait at
  52 cycles. Three readings of the change found five faults in its earlier
  forms and none in the final one (design review, Charge wait review). The
  ECO adds 120 registers and 598 gates and removes 45, with no cell moved,
  and the sign-off's frozen check holds it to release 1.1.
- Review rows P1, P2 and P5 have covering cases. P2 showed that the
  interface's limit for parks that can't be paired was wrong, and it now
  states the least rate instead.
- Mutant 11 fails the project's scan shift check (run mutant-11-scan).

Open, each in tb/pending:

- The rate-limited grant rate, 849 of 1,000 per mille. The wheel holds
  its slot time for about one cycle in seven (review case S5, run
  bench-rate-3). This release does not change the wheel.
- The hand-off timing models differ from the routed block in the sign-off's
  timer by more than 2 ps on 8 of 24 port comparisons, all pessimistic and
  at most 5.5 ps. Against the router's timer, which writes them, all 24
  agree within 0.41 ps.
- On the frozen design, the charge wait fault, with its case
  (`make bench-charge-wait`) and the ECO that fixes it.

Weaknesses that no failing check shows are listed in runs/release-1.2.rst.

## Using the repository

| command | what it does |
|---|---|
| `make test` | reference model tests, the bench's runs in the simulator, the directed cases of earlier failures, the charge wait case on the frozen and the patched RTL, and the failing cases of the project's own checks |
| `make model` | the Murphi models (needs Debian's `rumur`; outside CI) |
| `make synth floorplan place` | synthesis and layout through detailed placement, under build/ |
| `make ci-flow` | placement, the equivalence proofs, the scan shift and unknown-value checks, the early sign-off and the floorplan check |
| `make gds` | the frozen design's layout through routing, fill and GDS (release 1.1's database) |
| `make eco-layout` | the ECO of eco/ on that database, through fill and GDS, under build/eco_final/ |
| `make eco-equivalence eco-equivalence-frozen-fails eco-scan-shift` | the ECO netlist proved equal to the patched RTL and not to the frozen RTL, and its scan chains shifted |
| `make handoff`, `make eco-handoff` | the hand-off views of the frozen or the ECO layout, described in doc/integration.rst |
| `make handoff-readback`, `make eco-handoff-readback` | the hand-off views read back, with port paths through the timing models compared with the routed block in both timers |
| `make cells-by-unit` | the cells of each unit, from a synthesis that keeps the units apart |
| `make signoff` | everything from a clean checkout to both layouts, the sign-off command on both configurations and the project's own layout and ECO checks |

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
