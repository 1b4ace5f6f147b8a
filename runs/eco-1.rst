eco-1: the charge age ECO on the routed release 1.1
===================================================

Under a busy bank, each bank's arbiter let every charge queued behind the
first wait 16 cycles of its own, because a charge's age restarted at 0
when the charge ahead of it was applied. Completions waited 67 to 71
cycles. The fix is eco/bank_charge_age.patch: once a charge has aged, the
charges behind it keep that age until the bank's queue is empty. The RTL
stays frozen. ``make eco-layout`` applies the patch to a copy of the
sources in build/eco_src and carries the change into the routed database
of release 1.1 (build/eco/eco.odb, before fill). Sign-off uses
signoff/sqs_eco.toml.

The stages were copied from the release-1.1 build and marked current with
``make -t gds``. Then ``make eco-layout``, ``make eco-equivalence`` and
``make eco-equivalence-frozen-fails`` ran, followed by
``signoff run signoff/sqs_eco.toml --only frozen``. The layout stages
ran with eight threads on cores 0 to 7, and the other steps with four.

Changed registers
-----------------

The patch rewrites the next state of all 40 charge age bits
(``u_bank_xbar.source_age[k*20+5]`` to ``[k*20+9]``). One register by
register sweep of the equivalence checker over the frozen and the patched
synthesized netlists found that only the top bit of each of the eight
counters changes its function. An aged counter holds 16, so its four
lower bits are 0 in both versions:

::

   8 registers change their next state
   u_bank_xbar.source_age[109]$_SDFFE_PP0P_
   ...
   u_bank_xbar.source_age[9]$_SDFFE_PP0P_

The sweep exits with 2 while points differ. It proved the other 32,056
points equal and left none undecided.

Cones and edits
---------------

Resynthesis of the patched RTL restructured the whole netlist. A
structural comparison with the frozen netlist flagged 13,027 register
inputs, so the cones are matched by function instead. scripts/eco_cones.py
simulates the patched netlist and the routed netlist on 8,192 random
patterns, with the same values on ports and on registers of the same name.
It walks each changed D pin back until it reaches a value that a routed
net carries, or its complement, and adds only the gates above that point.
Values with fewer than 16 ones or zeros are never matched. The routed
netlist has to be simulated itself. A first trial took the routed net of
the frozen gate's name, and five of the eight new next states came out
wrong, because 158 of the 60,583 gates that layout kept by name compute
another function there. Of the nets that carry a value, the one that
passes nearest the register is used. A first trial tapped the driver of
a buffer tree, an OA222x2 on the reset path. Its delay rose from 39.8 to
61.4 ps, and the rst_n to cpl_ready path went from +14.06 to -13.70 ps.
The script then checks the new gates against the patched next state on
every pattern:

::

   registers listed as changed: 8, inputs whose values differ: 8
   new cells: 28, new nets: 28, existing nets used: 47
   the edits give the 8 changed register inputs their patched values on 8192 patterns

Layout
------

flow/sqs/eco_functional.tcl adds the 28 cells and reconnects the eight D
pins. It then deletes the 16 gates that drive nothing afterwards. Each new
cell is placed at the mean of its nets' pins. detailed_placement then runs
with every other cell LOCKED. The changed paths met their margins on
placement estimates (setup 186.0 ps, hold 31.95 ps), so no repair ran.
The wires of the 83 touched nets were destroyed under an incremental
global route and routed again. This route stopped on no pin (DRT-1231).

The router also redraws metal patches on nets that it did not route, all
over the die. It did so on 7,224 nets in the first trial, and the frozen
check counted 7,267 nets as rerouted. scripts/eco_splice.py now sets the
start wires back on each untouched net where the router only added
shapes. The router's check of the spliced DEF (flow/sqs/eco_check.tcl)
found 44 markers on M2 to M6, end-of-line and corner spacing between a
restored wire and the wires around it. The 31 untouched nets at those
markers keep their routed wires, and the second check found no marker.
flow/sqs/eco_fill.tcl then reads the spliced DEF, fills the rows and
writes build/eco_final/sqs.{odb,def,v}. The GDS is streamed from that
DEF.

::

   before the ECO: setup wns 14.06 ps at SS, hold wns 8.33 ps at FF; changed registers: setup 217.80 ps, hold 32.63 ps
   ECO added 28 cells and removed 16
   ECO changed 0 existing cells and reroutes 83 nets
   nets set back to their start wires: 6096, nets with new wires: 1128, of them routed by the ECO: 83, kept for markers: 31
   router markers: 0 (none) on 0 nets
   after the ECO: setup wns 14.01 ps at SS, hold wns 8.23 ps at FF; changed registers: setup 174.47 ps, hold 32.28 ps

The worst hold path at FF is now a scan path in bank 6
(``commit_holds[5]`` to ``g_entry[8].stored[3]``, 8.23 ps). The ECO did
not change its net. The worst setup path is still rst_n to cpl_ready.
These slacks are from the flow's own extraction. The sign-off's slack
check puts the same two paths at +2.81 ps and +7.19 ps, against +3.64 ps
and +7.41 ps in release 1.1.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - eco-1
   * - cells added / removed / resized / moved
     - 
     - 28 / 16 / 0 / 0
   * - nets rerouted (frozen check)
     - 
     - 1,172 (7,267 without the splice)
   * - setup WNS at SS, flow / sign-off
     - +14.06 / +3.64 ps
     - +14.01 / +2.81 ps
   * - hold WNS at FF, flow / sign-off
     - +8.33 / +7.41 ps
     - +8.23 / +7.19 ps
   * - changed registers, setup at SS / hold at FF
     - +217.80 / +32.63 ps
     - +174.47 / +32.28 ps
   * - router markers
     - 0
     - 0
   * - runtime, eight threads
     - 
     - 25 s for the edits, 2 min 41 s from the layout to the GDS

Sign-off and equivalence
------------------------

``signoff run signoff/sqs_eco.toml --only frozen`` passes against
build/final/sqs.def in 5 minutes 16 seconds. [frozen] except lists the 16
removed gates. A first version also listed the added cells
(``eco_cell_*``), and the check rejects a name that matches no change.

::

   PASS  frozen       7 of 7 items passed, 309 s
           note: placement: frozen.except allows 16 changes
   cells_added 28, cells_removed 16, cells_resized 0, cells_moved 0, nets_rerouted 1172

``make eco-equivalence`` proves build/eco_final/sqs.v equal to the
patched RTL in 1 minute 3 seconds. The proof runs against the RTL
directly, with the hints of the patched synthesis and the registers free.
``make eco-equivalence-frozen-fails`` runs the same job against the
frozen RTL. It ends with exit 1 after 3 minutes 48 seconds, at a register
file pin 518 cycles in. With the registers free, the points that differ
are ports and macro pins, and the changed registers are the sweep's list
above.

::

   Verdict: EQUIVALENT (exit 0)
   Verdict: NOT-EQUIVALENT (exit 1)
   the designs differ at g_leaf[2].u_ready_map.u_leaf_ram.u_macro.ren_in in frame 518

Further runs of ``signoff run signoff/sqs_eco.toml --only`` passed, each
alone:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - time
   * - equiv
     - 6 of 6 items, the layout's netlist against build/eco_synth/sqs.v
     - 113 s
   * - structure, crossings
     - 7 of 7 and 9 of 9 items
     - 3 min 16 s
   * - bench, on the patched copy
     - 16 of 16 items
     - 4 min 37 s
   * - slack, electrical
     - 42 of 42 and 13 of 13 items, setup +2.81 ps, hold +7.19 ps
     - 19 min 7 s

::

   output_setup/func/SS 0.002808 ns (at least 0), rst_n to cpl_ready
   hold/func/FF 0.007188 ns (at least 0), g_bank[6].u_queue_bank.commit_holds[5]$_DFFE_PP_/QN to
     g_bank[6].u_queue_bank.g_entry[8].stored[3]$_DFF_P_/SI

The worst path between registers at SS went from +64.9 to +51.1 ps. It
still ends at ``g_bank[3].u_queue_bank.commit_flags[12]``, and now starts
at ``u_cpl_ingress.queue_count[9]``. Two of its nets (``_020470_`` and
``_030346_``) feed a new gate of bank 3's cone, so they carry one more load
and were routed again.

On the patched copy the bench gives 832 grants per 1,000 cycles in the
rate-limited case, against 844 on the frozen RTL. That goal was already
open, and this run does not explain the difference.

Open
----

- These sign-off checks of sqs_eco did not run: lock, design, coverage,
  mutants, gatesim, rtl, placement, routing, antenna, grid, power, drop,
  DRC, LVS and the rest of the timing group. A whole sign-off run was not
  started, since at this size it needs more memory than was free beside
  the other runs.
- The except list names gates of the release-1.1 database. A clean clone
  of commit 8d7f725, built with four threads by ``make eco-layout
  eco-equivalence eco-equivalence-frozen-fails``, gave the release's final
  DEF and the ECO's DEF bit for bit, with the same figures and verdicts,
  in 21 minutes 42 seconds from synthesis. The frozen check passed there
  too. A layout that differs from the release would need the list again.
- The timing repair of the changed paths and the repair after the route
  are written but were not exercised, since no margin was missed.
- ``make signoff`` does not build or check the ECO yet.
