Placement: port buffers held with dont_touch
============================================

In signoff-full-2 the layout was built with dont_touch on the buffer at every port, set right after
``buffer_ports``, and four logic checks failed: 12 registers (``u_apb_regs.event_count[1]`` to ``[19]``) and 21
register file inputs (``wdata_in`` bits of both wheel memories) no longer matched the synthesized netlist, and
``scan_out[6]`` and ``scan_out[8]`` each had two drivers. The hold was taken out again at 4e176bb before the cause
was found, which this record gives.

What was run
------------

The placement script was copied outside the repository with the hold put back exactly as it stood before
4e176bb, and with a netlist written after every command. It was run on the floorplan of the committed flow
(b1e3582), and each netlist was proved against the synthesized one with the project's placed-netlist proof
(the rule of ``make equivalence``, register by register, scan enable held low). Each netlist was proved a
second time as a reader that matches nets to ports by name reads it, and the placed DEF was read back into
OpenROAD and written out as Verilog, which is what such a reader does.

Every netlist that the layout tool wrote proves equal to the synthesized one, the placed netlist included. The
function of the database never changed. The placed DEF, however, holds two nets that carry the names of the
ports ``scan_out[6]`` and ``scan_out[8]`` but are not on those ports:

::

   - scan_out[6] + NET net4410 + DIRECTION OUTPUT + USE SIGNAL
   - net4410 ( PIN scan_out[6] ) ( output4416 Y ) + USE SIGNAL ;
   - scan_out[6] ( _083881_ Y ) ( u_timing_wheel.u_tails_ram.u_macro wdata_in[63] ) ( u_timing_wheel.u_tails_ram.u_macro wdata_in[62] ) ...
   - scan_out[8] ( _083883_ Y ) ( u_apb_regs.event_count\[13\]$_DFF_P_ D ) ( u_apb_regs.event_count\[14\]$_DFF_P_ D ) ...

The net named ``scan_out[6]`` is the constant 0 of the synthesized netlist, through the buffer ``_083881_``, and
feeds exactly the 21 register file inputs of the failing list; the one named ``scan_out[8]`` feeds exactly the 12
``event_count`` registers. Read by name, each net joins its port, so the port has two drivers (the structure
check), the constant's loads take the last flop of a scan chain (equiv and rtl), and ``event_count`` takes the
last flop of the APB chain, a ``req_addr`` bit, which is the crossing that the crossings check reported. Read
back from the DEF, the placed netlist is rejected by the proof for two drivers on ``scan_out[6]``.

Where it starts
---------------

======================================  ==================  ==================  ===================
After                                   loads on the nets   proof of the        proof as read by
                                        named scan_out[N]   netlist as written  name
======================================  ==================  ==================  ===================
floorplan (scan flops swapped)          nets are the ports  not provable (1)    not provable (1)
global placement                        nets are the ports  not provable (1)    not provable (1)
scan chain stitch                       0, on 9 nets        equal               two drivers, all 9
incremental global placement            21 and 12, 2 nets   equal               two drivers
port buffers, hold, repair, legalizing  21 and 12, 2 nets   equal               two drivers
======================================  ==================  ==================  ===================

(1) Before the stitch the scan inputs of the swapped flops are open, and the proof refuses an open input.

The stitch (``stitch_scan_chains`` in ``flow/scan.tcl``) moved each ``scan_out`` port onto its chain and removed
the port's old net only when a lone tie cell drove it. Synthesis drives each scan output through a BUFx2 from
the shared constant net, so all nine old nets stayed, each still named after its port, each on a buffer of the
constant. The timing-driven incremental placement then buffered the constant net and reused two of these
buffers for 21 and 12 of its loads, which keeps the function. Without the hold, repair takes those two buffers
out again when it rebuilds the fanout of the tie cells, so the nets vanish before the DEF is written, which is
why signoff-full-1 and signoff-full-3 passed.

The hold loop kept them. It walked every port, the supply ports ``VDD`` and ``VSS`` included, and the supply
nets reach every cell, so it held all 1,509 buffers of the design instead of the 202 port buffers, and the
two constant buffers with them. That also took most of repair's room, which is the likely cause of the setup
slack of signoff-full-2 (+70.8 ps against +130.5 ps); this was not run again.

Both faults are in the flow's scripts. The layout tool kept the function, and warned on every netlist it wrote
that the net's name would read as the port's, renaming it in the file (tools/excerpts/place-dont-touch.txt);
that renaming is also why the project's placed proof, which reads the tool's netlist, could not see it.

Fix
---

The stitch now removes the constant driver of a scan output, a tie cell or a buffer, once nothing else reads
its net, and renames a net that stays (``scan_out_N_constant``). Every stage now stops before saving on a net
that carries a port's name but is not on that port (``require_port_names`` in ``flow/common.tcl``). Run on the
placed database of the reapplied hold, it fails as it must:

::

   [ERROR FLW-0012] Nets named as ports but not on them: scan_out[6], scan_out[8].

==========================================  ===========  ==========  ========  ==============  ==============
Placement run                               buffers      nets named  placed    placed DEF      worst slack,
                                            held         as ports    proof     read back       placed (ps)
==========================================  ===========  ==========  ========  ==============  ==============
hold as in signoff-full-2, old stitch       1,509        2           equal     two drivers     +61.1
hold as in signoff-full-2, fixed stitch     1,485        0           equal     equal           +62.8
port buffers only, fixed stitch             202          0           equal     equal           +62.8
no hold, fixed stitch (committed flow)      0            0           equal     equal           +62.8
==========================================  ===========  ==========  ========  ==============  ==============

Port buffers
------------

The hold was added so that repair could not take out the ``rst_n`` port buffer. Without the hold, a repair
buffer stands between ``rst_n`` and its loads in signoff-full-3, whose electrical check passed, and in the
placement of the fixed stitch, so the hold is not needed today. If it is put back, it must skip the supply ports, or it holds every buffer of the design:

::

   foreach bterm [[ord::get_db_block] getBTerms] {
     set net [$bterm getNet]
     if {$net eq "NULL" || [$net isSpecial]} continue
     ...

With the fixed stitch that form holds 202 buffers, ``rst_n``'s among them, and proves equal both ways at
placement. It is not in the flow, because placement belongs to another change.

Not run: the sign-off's own equiv check on a layout with the hold (no routed layout with the hold was built),
and timing after the clock tree and routing with the narrowed hold.
