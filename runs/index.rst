Eulytite-SQS runs
=================

Each run that decided something has a record beside this table. Slack is in
ps, setup at SS and hold at FF with the constraints of the functional mode.
Until the clock tree exists, clocks are ideal and hold is only indicative.

The RTL is frozen at commit 60be1df (release 2.1, after the freezes of
de55dda for release 2.0 and 4fa5e46 before it). The RTL changes after the freeze of
dcc9a1c each had a failing test or model finding as their reason: the bank
took the fixes of model findings M3 and M4 (the mixed bench run and the
protocol models), and the wheel's sequencer lets a waiting park in after a
slot-time step (the rate run's case of one-cycle slots, run function-4).
From there on an RTL change needs a reason from a report, a review or a
failing test.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - worst hold
     - overflow
     - DRC count
     - cell area (um2)
   * - synth-1
     - RTL of 03:57
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 12,330 with macros
   * - place-1
     - RTL of 04:11
     - detailed placement
     - 0 (+131.3)
     - 0
     - +10.1
     - not routed
     - not routed
     - 13,362 with macros
   * - place-2
     - a68cf50
     - detailed placement
     - 0 (+86.2)
     - 0
     - +6.2
     - 14 edges in a trial global route
     - not routed
     - 13,400 with macros
   * - signoff-full-1
     - RTL e8bbadd, flow of 290f0f1 before its last two fixes
     - routed, filled, GDS, whole sign-off
     - 0 (+130.5)
     - 0
     - +4.4
     - 0 edges short of tracks
     - 2,726 router, 95 DRC
     - 7,420.9 without macros
   * - signoff-full-2
     - RTL e8bbadd, flow of ccb7663
     - routed, filled, GDS, whole sign-off
     - 0 (+70.8)
     - 0
     - +6.8
     - not recorded
     - about 2,600 router, 74 DRC
     - 7,497.9 without macros
   * - signoff-full-3
     - 4e176bb
     - routed, filled, GDS, whole sign-off, recorded
     - 0 (+114.9)
     - 0
     - +4.7
     - 0 edges short of tracks
     - 2,756 router, 87 DRC
     - 7,409.4 without macros
   * - handoff-readback
     - layout of 4e176bb, views of bc3c372
     - hand-off views and their read-back
     - 0 (+110.0, estimate)
     - 0
     - +4.2 (estimate)
     - as signoff-full-3
     - as signoff-full-3
     - as signoff-full-3
   * - bench-rate-1
     - 99b1230
     - bench workload only
     - 
     - 
     - 
     - 
     - 
     - 
   * - ir-base, route-base
     - b1e3582
     - routed, GDS, sign-off power, ir and routing (scratch limits)
     - 0 (+110.0)
     - 0
     - +4.4
     - 34 over the adjusted capacity
     - 2,780 router
     - not measured
   * - pdn-1, ir-a1
     - 8dd4080
     - routed, GDS, sign-off drc, grid, power and ir
     - 0 (+102.6)
     - 0
     - +2.4
     - 20 over the adjusted capacity
     - 2,819 router, 12 DRC
     - not measured
   * - pdn-2, ir-a2, route-2, slack-2
     - d2a8182
     - routed, GDS, sign-off drc, grid, routing, slack, power and ir
     - 0 (+108.3)
     - 0
     - +3.0
     - 23 over the adjusted capacity
     - 2,796 router, 14 DRC
     - not measured
   * - route-access-0
     - cf3d022
     - detailed route, frozen outline, stock flow
     - 0 (+103.0)
     - 0
     - +6.2
     - 34 over the adjusted capacity
     - 2,780 router
     - 
   * - route-access-1
     - a1f0834
     - routed, filled, GDS, sign-off routing, drc and lvs (route-1)
     - 0 (+145.7)
     - 0
     - +5.7
     - 26 over the adjusted capacity
     - 4 router, 5 routing, 63 DRC, LVS clean
     - 
   * - synth-2
     - 76fbffd
     - synthesis, equivalence
     - 
     - 
     - 
     - 
     - 
     - 16,053.3 with macros
   * - place-3
     - 76fbffd
     - detailed placement, equivalence
     - 0 (+47.0)
     - 0
     - +1.1
     - not routed
     - not routed
     - 17,797 with macros
   * - signoff-full-4
     - 432e1a6
     - routed, filled, GDS, whole sign-off
     - 0 (slack passed)
     - 0
     - slack passed
     - 204 over the adjusted capacity
     - 3 router, 0 DRC
     - 11,014 cells at the floorplan, without macros
   * - route-markers (route-d)
     - e857f9f
     - routed, ECO, filled, GDS, sign-off routing, drc, slack, electrical
     - 0 (+77.3)
     - 0
     - +1.3
     - 204 over the adjusted capacity
     - 0 router, 0 DRC
     - netlist of signoff-full-4
   * - bench-rate-2
     - 057e27f
     - probe and bench workload only
     - 
     - 
     - 
     - 
     - 
     - 
   * - function-3
     - a0059dd
     - bench, coverage and mutants only
     - 
     - 
     - 
     - 
     - 
     - 
   * - function-4
     - 4fa5e46
     - bench, coverage and mutants only
     - 
     - 
     - 
     - 
     - 
     - 
   * - function-5
     - 85e8fd5
     - bench, coverage and mutants only
     - 
     - 
     - 
     - 
     - 
     - 
   * - release-1.0
     - 41664c4
     - clean checkout, routed, GDS, whole sign-off, recorded, hand-off views
     - 0 (+82.5)
     - 0
     - +2.7
     - 191 over the adjusted capacity, 0 edges short of tracks
     - 0 router, 0 DRC, LVS clean
     - 12,263.5 without macros
   * - release-1.0-repeat
     - 2263028 (tag v1.0)
     - clean checkout, make signoff repeated
     - 0 (+82.5)
     - 0
     - +2.7
     - as release-1.0
     - 0 router, 0 DRC, LVS clean
     - 12,263.5 without macros
   * - bench-rate-3
     - 2b5c126
     - bench only
     - 
     - 
     - 
     - 
     - 
     - 
   * - signoff-full-5
     - 98b22a7
     - clean clone, routed, GDS, sign-off without the bench, hand-off views
     - 0 (+96.1)
     - 0
     - +0.8
     - 203 over the adjusted capacity, 0 edges short of tracks
     - 0 router, 0 DRC, LVS clean
     - 12,761 without macros
   * - release-1.1
     - 0f527ea, 0e7573c
     - clean clone, routed, GDS, whole sign-off, recorded, hand-off views
     - 0 (+3.6, +64.9 between registers)
     - 0
     - +7.4
     - 149 over the adjusted capacity, 0 edges short of tracks
     - 0 router, 0 DRC, LVS clean
     - 12,643.8 without macros
   * - release-1.2
     - 8d0a299, 64fd181, ad68818, 58d4051
     - clean clone, frozen layout and ECO layout, whole sign-off of both, recorded, hand-off views of the ECO layout
     - 0 (+3.3, +63.4 between registers, ECO layout)
     - 0
     - +7.4
     - incremental, 1,064 nets routed by the ECO
     - 0 router, 0 DRC, LVS clean
     - 12,740.8 without macros
   * - release-2.0
     - 693dc98
     - clean clone to GDS (DEF equal to the working build's), sign-off, hand-off views and read-back
     - -12.0 (``rst_n`` to ``cpl_ready``), next endpoint +41.3
     - -12.0
     - +11.9
     - 
     - 0 router, 0 DRC, LVS clean
     - 14,315.3 without macros, 768 spare cells among them
   * - release-2.1
     - 0f6103f (clean clone), a5bfaf3
     - clean clone to GDS (DEF equal to the working build's), whole sign-off recorded, SIGNOFF PASS, hand-off views and read-back, release run
     - +27.7 (``rst_n`` to ``cpl_ready``), +59.7 between registers
     - 0
     - +12.0
     - 
     - 0 router, 0 DRC, LVS clean
     - 14,300.5 without macros, 768 spare cells among them
   * - release-2.2
     - 004755a
     - release 2.1's layout rebuilt byte for byte, the metal-only ECO of the slot time hold from 19 spare cells, two whole sign-off runs of ``sqs_eco`` recorded (at 004755a and c6e142e): SIGNOFF FAIL on the mutant figure (25 of 30), then on a stale pending row with every bar met (26 of 30); hand-off views and read-back
     - +19.7 between registers, +25.3 (``rst_n`` to ``cpl_ready``)
     - 0
     - +12.0
     - 
     - 0 router, 0 DRC, LVS clean
     - 14,300.5 without macros, 19 of 768 spare cells connected
   * - release-2.3
     - 385348d
     - new layout with the slot time hold, the visit offer by open bank and the leaf search's patience in the RTL; whole sign-off with ``--record`` at e91b885, every check passed but mutants (25 of 30); hand-off views and read-back
     - +38.4 (``rst_n`` to ``cpl_ready``)
     - 0
     - +11.5
     - 227 over the adjusted capacity, no edge short
     - 0 router, 0 DRC, LVS clean
     - 14,558.2 without macros
   * - release-2.4
     - d6cabb3
     - release 2.3's layout with the directed case ``charge_own_count`` in the second bench; whole sign-off with ``--record``, SIGNOFF PASS (mutants 26 of 30); release bars (run release-2.4-bars) fail on the mutant figure by the main bench alone (24 of 30)
     - +38.4 (``rst_n`` to ``cpl_ready``)
     - 0
     - +11.5
     - 
     - 0 router, 0 DRC, LVS clean
     - 14,558.2 without macros
   * - bench-rate-4
     - de55dda
     - bench only
     - 
     - 
     - 
     - 
     - 
     - 
   * - flow-prep
     - 10566d1
     - routed, GDS, hand-off views and read-back, sign-off timing and layout groups
     - -11.2 (``rst_n`` to ``cpl_ready``), +65.5 between registers
     - -11.2
     - +10.8
     - 159 over the adjusted capacity, 0 edges short of tracks
     - 0 router
     - 13,090 without macros, 768 spare cells among them
   * - eco-1
     - 695b893
     - charge age ECO on the routed release 1.1, filled, GDS, sign-off checks frozen, equiv, structure, crossings, bench, slack, electrical
     - 0 (+2.8, +51.1 between registers)
     - 0
     - +7.2
     - incremental, 83 nets
     - 0 router
     - 12,644.7 without macros (+0.9)
   * - eco-2
     - c6a1f9b
     - final charge age ECO with 120 new registers on the routed release 1.1, filled, GDS, frozen check
     - 0 (+12.75 in the flow's timer)
     - 0
     - +8.29 in the flow's timer
     - incremental, 1,064 nets
     - 0 router
     - 12,740.8 without macros (+97.0)
   * - mutant-11-scan
     - ed2bb2f
     - detailed placement of mutant 11, scan shift only
     - 0 (+53.7)
     - 0
     - +4.1
     - not routed
     - not routed
     - 18,233 with macros
   * - class-order
     - 9e2ed9e
     - bench only
     - 
     - 
     - 
     - 
     - 
     - 

Records
-------

- synth-1: first full synthesis and the choice of ``NUM_CLASSES``.
- place-1: first placements on the designed floorplan (place-1 and place-2).
- clock-tree-macros: the register files' clock pins on the register tree.
- clock-macro-lead: sizing the macro leaf buffers for their lead.
- clock-macro-lead-routed: sizing the macro leaves in passes, which brings
  the routed lead to 11.6 ps.
- route-macro-pins: macro pin access and the markers at the register files.
- route-port-fixes: port buffers and pins in the die's corner.
- route-pin-access: register file pin access with the stock abstract, and the
  frozen outline (route-access-0 and route-access-1).
- signoff-full-1: the first whole sign-off run, every failing item and cause.
- signoff-full-2: port buffers held through repair, which changed the
  function of the routed netlist; the change was taken back.
- signoff-full-3: the run of record before the several-grants change.
- handoff-readback: the block's abstract, timing models, netlists, SPEF and
  resolved SDC, read back into a small top and against the routed block.
- power-grid: M7 straps in place of the M5 to M8 via stacks, which clears
  M6.W.2, and the static drop at the register files (ir-base, route-base,
  pdn-1, ir-a1, pdn-2, ir-a2, route-2, slack-2). WNS and hold are the
  sign-off's in slack-2 and the flow's own final report in the other rows.
- signoff-full-4: the several-grants design laid out and signed off.
- eco-trial: the timing ECO stage on a routed database.
- route-markers: the three M1 corner markers at AOI221x1 pins, access vias
  kept in the M1 pins, and the ECO stage's rounds on the router's last markers
  (eco-a, eco-b, route-c, route-d; sign-off runs rt1 to rt3).
- place-dont-touch: why holding the port buffers changed the function that
  the sign-off read, and the fix in the scan chain stitch.
- bench-rate-1: the rate-limited case with classes 0 and 2 gives 533 grants
  per 1,000 cycles, against 424 with classes 0 and 1 in one leaf memory.
- synth-2: the grant tables and release queues take the design to 72,278
  cells, against 48,104 in synth-1.
- place-3: placement on the frozen outline at 72% utilization, and the long
  paths that the RTL then shortened.
- bench-rate-2: the release queues and three changes of the wheel take the
  rate-limited case from 333 to about 840 grants per 1,000 cycles, short of
  1,000.

- function-3: the bench on the model-checked rules of findings M3 and M4,
  with coverage and mutants.
- function-4: the wheel's sequencer with slots of one cycle, and the bench,
  coverage and mutants on the frozen RTL.
- function-5: slot periods of 2 to 16 cycles in the bench, a case or check
  for each surviving mutant of release 1.0, and the mutants check before and
  after.

- release-1.0: the release run from a clean checkout, its verdict, figures,
  open items and the read-back of its hand-off views; its figures are in
  signoff.csv.

- bench-rate-3: eight park credits take the rate-limited case from 802 to
  844 grants per 1,000 cycles; visits ahead of the wheel at the banks gave
  less, and the wheel's slot time holds now set the rate.
- signoff-full-5: the frozen park queue design on the outline derived again
  from its netlist, 234.738 x 148.230 um, with the sign-off's power and
  drop checks running on the locked register file power.

- release-1.1: the release run on the new outline from a clean clone, its
  verdict (SIGNOFF OPEN, one goal open), figures and hand-off read-back;
  its figures are in signoff.csv.
- release-1.2: the release run of the charge wait ECO from a clean clone,
  both configurations SIGNOFF OPEN with one goal open, the ECO's frozen,
  equivalence and scan checks, figures and hand-off read-back; its figures
  are in signoff.csv.
- release-2.0: the new wheel and engines on release 1.2's outline with spare
  cells; SIGNOFF FAIL on the reset path's slack, the mutant figure and the
  figures record, with the rate-limited goal met.
- release-2.1: release 2.0 with a reset bypass that the functional mode's
  case analysis cuts and handshake outputs cut by the reset inputs directly,
  and three runs of ``test=mixed``; SIGNOFF PASS with --record, the hand-off
  views read back within 2 ps at every port comparison.
- release-2.2: the slot time hold as a metal-only ECO on release 2.1's
  final database, 19 spare cells connected and no cell added, moved or
  resized; the frozen check, equivalence with the patched RTL, scan shift
  and read-back pass; the first sign-off of ``sqs_eco`` fails only the
  mutant figure (25 of 30), and the second, with a check that catches
  mutant 5, meets every bar but fails on the pending row left from the
  first.
- bench-rate-4: a wheel whose slot time never waits (862 per mille), then
  release-queue takes in every cycle, pairs within a class and eight grant
  credits with a crowding rule fill the grant link at 1,000 per mille.
- flow-prep: the layout flow of release 2.0 on the charge age sources, with
  spare cells, the hold margin held at every endpoint and port-path
  transitions under 40 ps; sign-off misses setup by 11.2 ps on ``rst_n`` to
  ``cpl_ready``, and the hand-off read-back still misses 8 of 24.
- eco-2: the final charge age patch carried into release 1.1 with 120 new
  registers.

- eco-1: the charge age fix carried into the routed release 1.1 as a
  functional ECO: eight changed registers, 28 gates added and 16 removed,
  no cell moved, the frozen check and both equivalence targets.
- eco-2: the final charge age patch, which adds 120 age registers, carried
  into the routed release 1.1: new scan flops on existing clock leaves and
  chains, 32 changed registers, 736 cells added and 45 removed, no cell
  moved, the frozen check, both equivalence targets and the scan shift.
- release-2.3: each class engine offers its oldest visit whose bank is
  open, so that a bank kept busy by the wheel or its update queue no longer
  stops a class, and the leaf search reads after four read slots lost for
  credits; ``rate_limited_pair`` goes from four of six sets below 1,000 per
  mille to none in 30 sets, on a new layout whose sign-off fails only the
  mutant figure (25 of 30).
- release-2.4: the directed case ``charge_own_count`` catches mutant 6,
  a charge that stops counting in one place of its bank's queue, and the
  whole sign-off of release 2.3's layout passes with 26 of 30 mutants.
- release-2.2-traces: release 2.1 swept over 140 random seeds, 18 of which
  fail, and each failing seed traced to a bench limit shorter than the
  specification's bound (14) or a bench expectation that the rules do not
  support (4), with no fault of the block.
- mutant-11-scan: the scan shift check fails on mutant 11, whose counter
  gate stops chains 0 and 1 in shift, against a pass on the unmutated
  placement. ``make scan-shift-mutant-11`` repeats it.
- class-order: one class's grants beside a rate-limited class leave
  increasing queue order 6 to 18 times in 1,000 in each of eight queue sets
  on the RTL of releases 2.3 and 2.4, and never on release 2.2's, while the
  grants within each bank keep their order. The interface now states the
  exception.

Short excerpts of the reports are in excerpts/.
