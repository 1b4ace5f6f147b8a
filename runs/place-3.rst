place-3: placement of the grant tables on the frozen outline
============================================================

The flow ran through detailed placement (``make synth equivalence place``)
on the outline frozen at 202.338 x 128.790 um, for three commits of the
several-grants RTL. Clocks are ideal. Slack is setup at SS from the
placement's own report, and the worst paths were listed again from the
placed database with placement parasitics.

.. list-table::
   :header-rows: 1

   * - run
     - netlist cells
     - area with macros (um2)
     - starting utilization
     - utilization after placement
     - worst setup slack (ps)
     - worst hold slack (ps)
   * - frozen design
     - 48,104 (synth-1)
     - 12,330
     - 36.9%
     - 54.8% (place-2)
     - +86.2 (place-2)
     - +6.2 (place-2)
   * - b2b972a
     - 70,512
     - 15,755.5
     - 57.9%
     - 70.9%
     - +50.6
     - +2.2
   * - 057e27f
     - 72,955
     - 16,072.6
     - 59.6%
     - 72.4%
     - +31.5
     - 
   * - 76fbffd
     - 72,278
     - 16,053.3
     - 59.6%
     - 72.3%
     - +47.0
     - +1.1

The frozen design's figures come from earlier runs: synth-1, the starting
utilization that the floorplan printed when the outline was frozen, and
place-2, which was placed on the core then sized from the netlist.

Placement had to raise its target density from 0.60 to about 0.67, and the
minimum feasible density was 0.694. Both placed netlists of 76fbffd were
proved equal to the synthesized netlist.

At 057e27f the worst paths were new. The pairing of parks ran from
``cfg_rate_interval`` through the interval clamp, the hold add, the target
slots and their compares into ``park_count`` (+31.5 ps). A charge's table
lookup ran on into the crossbar's choice, and from there into the wheel's
accept and link queue (+37.8 ps), into a bank's input register (+41.6 ps)
and, through the fold, into the modify stage (+39.9 ps). The fix in 76fbffd
registers each rate code's reach and a table of codes that reach equally
far, and lets the crossbar see every charge while the table takes only a
charge that the crossbar does not pass in that cycle. The worst path is then
the 32-bit counter of ``u_apb_regs`` again (+47.0 ps), as in place-2, and the
worst new paths are a doorbell's ring into a bank's modify stage (+53.5 ps)
and a visit into a grant-table entry (+55.3 ps).

Not checked: the region densities against the limit of 70% (the flow check
was not run), the clock tree, routing and every corner but SS. A placement
utilization of 72% on the frozen outline leaves little room for the clock
tree's and repair's buffers, and may not route.

The entry's top-up limit of 485e231 came after these runs and was neither
synthesized nor placed.
