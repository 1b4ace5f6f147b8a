eco-2: the final charge age ECO, with new registers
===================================================

The final form of eco/bank_charge_age.patch gives every charge queued behind
the head of a bank's queue its own 5-bit wait count
(``u_cpl_ingress.queue_age``, 8 banks of 3 entries). When the head leaves,
the crossbar loads the charge source's age counter from the count of the
charge behind it, held to 12. Unlike the first patch (run eco-1), this one
adds 120 registers. The RTL stays frozen, and ``make eco-layout`` carries
the change into the routed database of release 1.1 as before.

The stages were copied from the release-1.1 build and marked current with
``make -t gds``. Then ``make eco-layout``, ``make eco-equivalence``,
``make eco-equivalence-frozen-fails`` and ``make eco-scan-shift`` ran,
followed by ``signoff run signoff/sqs_eco.toml`` with ``--only frozen``,
and with ``--only slack,electrical,clocks,routing``. The layout steps ran
with eight threads on cores 0 to 7, and the other steps on cores 8 to 11.

Changed and new registers
-------------------------

Synthesis of the patched copy gives 75,570 cells and 14,317 registers,
against 75,248 and 14,197 for the frozen RTL. The checker's register sweep
pairs registers one to one and stopped on the 120 new ones:

::

   Verdict: INCONCLUSIVE (exit 2): unmatched-registers

The sweep now runs on copies of both netlists in which each register that
only the patched netlist has is an input (scripts/eco_cut_registers.py).
It then lists 32 of the 40 charge age bits, ``source_age[k*20+5]`` to
``[k*20+8]``. Bit 4 of each counter keeps its next state, because the count
handed over is at most 12 and the old code loaded 0.

::

   120 registers only in the patched netlist
   Verdict: INCONCLUSIVE (exit 2): points-left under the pairs that names give,
     32 compare points seem to differ and 0 are not decided

Cones and new registers
-----------------------

scripts/eco_cones.py takes the new registers from the patched netlist. Each
gets its synthesized cell, and its data cone is carried like a changed
register's, on top of the values that routed nets already carry. The
outputs of new registers exist in no routed net, so the walk stops at them
and takes the register's new output net. A new register's first place is
the median of the routed registers that it reads and feeds through logic.
The check on 8,192 random patterns covers both kinds of register:

::

   registers listed as changed: 32, inputs whose values differ: 32
   new registers: 120
   the edits give the 32 changed register inputs and the 120 new registers their patched values on 8192 patterns
   new registers: 120, new cells: 598, new nets: 718, existing nets used: 157

Clock and scan
--------------

flow/sqs/eco_functional.tcl creates each new register as the floorplan
stage would have left it, an SDFHx1 in place of the DFFHQNx1 of synthesis.
Once the new cells have places, each new register is joined to the nearest
scan flop that is clocked from ``clk`` through buffers alone and has one
scan successor. The new flop takes that flop's clock leaf net and its
branch of the ``scan_en`` buffer tree, shifts from its output, and the
successor's SI moves to the new flop's QN. The chain ends and the scan
ports stay as they were, and no clock buffer was added or moved.

A first trial let each register take the nearest leaf. Four leaves took 15
new sinks each, and the capture clock on them came later. The worst hold
path at FF fell from 8.33 to 5.93 ps, a scan path into
``g_bank[1].u_queue_bank.table_valid[1]`` on ``clknet_leaf_177_clk``. A
leaf now takes three new sinks at most (``eco_leaf_sinks`` in
flow/sqs/eco_functional.tcl), and the 120 registers went onto 43 leaves. Hold
still fell to 6.88 ps after the route. The worst endpoint,
``g_class[6].u_class_engine.release_taken[11]/SI``, sits behind a clock
gate whose leaf took new sinks, and its rerouted clock net moved the gate's
clock by about 1 ps. The route repair now frees the input nets of every
endpoint that the change took below the 10 ps hold margin. A second trial
that freed all inputs on the loaded leaves inserted 263 hold buffers and
still ended at 7.88 ps.

::

   scan flops on ungated leaves of clk: 2482
   new registers joined 62 places in the chains and 43 clock leaves
   endpoints that the change took below the hold margin: 11
   [INFO RSZ-0032] Inserted 18 hold buffers.

``make eco-scan-shift`` traces the chains of build/eco_final/sqs.v and
shifts a walking one and alternating bits through each. Every chain
passed, and all 14,313 scan flops shift. The same check fails on a copy
of the ECO netlist with chain 1 cut (``FAIL, no walking one seen``).

.. list-table::
   :header-rows: 1

   * - chain
     - release 1.1
     - eco-2
   * - 0
     - 1,764
     - 1,767
   * - 1
     - 1,763
     - 1,801
   * - 2
     - 1,764
     - 1,778
   * - 3
     - 1,764
     - 1,784
   * - 4
     - 1,763
     - 1,766
   * - 5
     - 1,764
     - 1,784
   * - 6
     - 1,763
     - 1,785
   * - 7
     - 1,764
     - 1,764
   * - 8 (pclk)
     - 84
     - 84

The longest core chain is now 2.1% longer than the shortest, inside the
floorplan's 5% chain balance.

Layout
------

The 718 new cells were legalized with every other cell locked. 34 of them
were put more than 12 rows from their first place, the farthest 7.6 um
(DPL-9537). The route took 1,035 nets and the repair 36, 1,064 nets in
all, and the router left no marker.
The splice set the start wires back on 3,992 untouched nets and kept the
routed wires of 88 nets at first-round markers. The filled database has no
router marker, antenna violation or wiring fault.

::

   before the ECO: setup wns 14.06 ps at SS, hold wns 8.33 ps at FF; changed registers: setup 201.85 ps, hold 25.91 ps
   ECO added 718 cells and removed 45
   routed ECO: setup wns 13.21 ps at SS, hold wns 6.88 ps at FF; changed registers: setup 103.05 ps, hold 12.02 ps
   repaired routed ECO: setup wns 13.17 ps at SS, hold wns 8.30 ps at FF; changed registers: setup 102.52 ps, hold 13.13 ps
   after the ECO: setup wns 12.75 ps at SS, hold wns 8.29 ps at FF; changed registers: setup 102.40 ps, hold 23.31 ps

The changed registers here include the data pins of the new registers and
the scan inputs that were moved. The worst setup path is still rst_n to
cpl_ready, 1.31 ps shorter of slack than before. The worst hold path at FF
is the scan path into ``u_apb_regs.g_counter[1].count[3]``, which had
8.33 ps before the ECO.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - eco-2
   * - registers
     - 14,197
     - 14,317 (120 added)
   * - cells added / removed / resized / moved (frozen check)
     -
     - 736 / 45 / 0 / 0
   * - nets rerouted (frozen check)
     -
     - 2,341
   * - setup WNS at SS, flow's timer
     - +14.06 ps
     - +12.75 ps
   * - hold WNS at FF, flow's timer
     - +8.33 ps
     - +8.29 ps
   * - router markers
     - 0
     - 0
   * - runtime
     -
     - 44 s synthesis, 24 s cones, 3 min 39 s from the routed database to the GDS

The 736 added cells are the 598 gates, the 120 registers and 18 hold
buffers.

Sign-off and equivalence
------------------------

``signoff run signoff/sqs_eco.toml --only frozen --out
build/signoff/eco_frozen`` passes against build/final/sqs.def. [frozen]
except lists the 45 removed gates and ``u_cpl_ingress.queue_age*``, the
new sinks that the clock_tree item counts.

::

   PASS  frozen       7 of 7 items passed, 463 s
           note: placement: frozen.except allows 45 changes
           note: clock_tree: frozen.except allows 120 changes

``make eco-equivalence`` proves build/eco_final/sqs.v equal to the
patched RTL:

::

   Verdict: EQUIVALENT (exit 0)

``make eco-equivalence-frozen-fails`` runs the same job against the frozen
RTL and ends with exit 1, as its rule requires, at a register file pin 439
cycles in. It took 16 minutes here, beside the timing sign-off on the same
four cores, against under 4 minutes for the first patch.

::

   Verdict: NOT-EQUIVALENT (exit 1)
   the designs differ at g_leaf[3].u_ready_map.u_leaf_ram.u_macro.ren_in in frame 439

``signoff run signoff/sqs_eco.toml --only equiv --out
build/signoff/eco_equiv`` also passes. It compares the netlist of
build/eco_final/sqs.def with build/eco_synth/sqs.v, with scan_en and
test_mode at 0 and the scan outputs left out.

::

   PASS  equiv        6 of 6 items passed, 94 s

Timing
------

``signoff run signoff/sqs_eco.toml --only slack,electrical,clocks,routing
--out build/signoff/eco_timing`` times the ECO layout in both modes at
SS, TT and FF with extracted parasitics. Slack, electrical and routing
pass, so no timing ECO followed.

::

   PASS  routing      6 of 6 items passed, 1490 s
   PASS  electrical   13 of 13 items passed, 1540 s
   PASS  slack        42 of 42 items passed, 1542 s
   PASS  clocks       16 of 16 items passed, 3063 s

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - release 1.1
     - eco-2
   * - worst setup at SS
     - +3.6 ps (``rst_n`` to ``cpl_ready``)
     - +3.3 ps (``rst_n`` to ``cpl_ready``)
   * - setup at SS between registers
     - +64.9 ps
     - +63.4 ps
   * - hold at FF, functional and shift modes
     - +7.4 ps
     - +7.4 ps (``commit_holds[5]`` to ``g_entry[8].stored[3]``, bank 6)
   * - clk insertion at SS, skew at SS and FF
     - 318.4 ps, 30.2 and 28.3 ps
     - 318.7 ps, 30.0 and 28.3 ps
   * - register file clock lead at SS and FF
     - 9.0 ps, 8.1 ps
     - 9.8 ps, 8.3 ps
   * - hold buffers, SLVT share
     - 4.95%, 8.6%
     - 4.93%, 8.5%

The clock and cell figures come from scripts/clock_figures.tcl on the
sign-off's parasitics of this run and from scripts/layout_figures.py, the
commands of ``make layout-checks CLOCK_PARASITICS=spef``, run by hand on
build/eco_final/sqs.def. All their checks pass. The tree now has 14,339
clock pins.

Open
----

- No other check of sqs_eco ran: no DRC, LVS, antenna, drop, power, bench
  or gate-level run. A whole sign-off run was not started.
- In the flow's timer, two scan inputs in bank 0 are below the 10 ps hold
  margin and lower than before the ECO:
  ``g_bank[0].u_queue_bank.landed_flags[5]/SI`` (9.51 to 9.41 ps) and
  ``landed_flags[11]/SI`` (9.95 ps). The repair ran before the splice and
  fill, which moved them. Sign-off hold at FF is unchanged at +7.4 ps.
- The rst_n to cpl_ready path lost 1.3 ps in the flow's timer and 0.3 ps
  in sign-off. It was not traced to a net of the ECO.
- After the layout run, an unused variable and a comment were taken out of
  flow/sqs/eco_functional.tcl, and the ECO's outputs were marked current
  with ``make -t`` rather than built again.
- The frozen check counts 2,341 nets as rerouted, more than the 1,064 that
  the ECO routed and the 88 kept at markers. The difference was not split
  further.
- The except list names gates of the release-1.1 database, as in eco-1. A
  rebuild whose layout differs would need the list again, and eco-1's
  figures no longer match signoff/sqs_eco.toml.
- The floorplan and scan script of CI was not run on the ECO layout.
