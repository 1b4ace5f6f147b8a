Clock tree: macro lead on the routed layout
===========================================

In signoff-full-3 the clock pin ``g_bank[6].u_queue_bank.u_links_ram.u_macro/rclk`` led the flops that feed its
macro by 15.2 ps at SS (limit 15 ps). The tree was read on a rebuild of that flow with the sign-off's SPEF,
which gave the same figures. The pin's leaf buffer was a BUFx6f driving the 25 fF pin alone, hung from a BUFx4
that drives three loads over 11 um. The leaf input arrived at 194.1 ps and the pin at 238.3 ps. Of the 42
flops that feed the macro, 26 sit behind the bank's clock gate (``g_bank[6].u_queue_bank.u_clock_gate``), whose
leaf buffers start at about 219 ps, so the flops arrive at 246.6 to 263.6 ps, 253.4 ps on the mean the check
uses. The pin needed a BUFx5, one size weaker.

The clock stage chose the BUFx6f at an estimated lead of 10.3 ps, as nearer the 6 ps aim than the BUFx5. That
estimate was stale. The pins were sized one after another while their neighbours still had the tree builder's
large leaf buffers, and every later resize lightened a parent that other pins share, so pins sized early came
out ahead. Between each pin's sizing and the end of sizing the leads moved by +2.0 ps on average and up to
+10.4 ps (second build below). Routing moved them little: the sign-off's SPEF against the flow's estimate at the
end of the clock stage differed by +0.6 ps on average and +3.5 ps at most. The stage also took the flops' mean
once per flop, where the check counts a flop once for each macro pin it reaches; the two means differed by up
to 2 ps.

The clock stage now starts every macro leaf at BUFx5, sizes every pin, and sizes them all again while a pass
changes any size (23, 1 and 0 changes in three passes). The lead is taken as the check takes it, and a size is
accepted up to a ceiling of 10 ps, which leaves 5 ps for routing. A first change that only lowered the ceiling
to 8 ps, without the passes, came out worse (18.2 ps at ``g_bank[4]`` links ``rclk``) and was replaced.

===============================  ==================  =================
Figure (sign-off SPEF)           signoff-full-3      clock-3
                                 flow, rebuilt
===============================  ==================  =================
macro lead, worst, SS            15.2 ps             11.6 ps
macro lead, worst, FF            13.4 ps             11.6 ps
g_bank[6] links rclk lead, SS    15.2 ps             0.7 ps
clk insertion, worst sink, SS    267.2 ps            280.3 ps
clk skew, SS and FF              28.9 and 26.0 ps    25.6 and 21.5 ps
setup slack, sign-off            +114.9 ps           +85.6 ps
hold slack, sign-off, FF         +4.7 ps             +3.2 ps
hold buffers                     3.10%               3.36%
===============================  ==================  =================

clock-3 is ``signoff run --only clocks,slack`` on the final layout of the commit that carries this record,
with the stitch fix of place-dont-touch; its clocks and slack checks passed, and the project's clock figures were
taken on its SPEF. Hold at FF stays closed but lost 1.5 ps, and setup 29 ps. The router left 42 wiring faults
(opens and dead ends) against 4 in the rebuild of signoff-full-3, and 2,773 violations; routing was not
examined here. No whole sign-off was run on this layout.
