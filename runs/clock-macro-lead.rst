Clock tree: macro lead over their flops
=======================================

With one tree, the macro leaf buffers came out as BUFx16f, which drive a single 25 fF pin and so arrive early.
scripts/clock_figures.tcl put each macro clock pin 23 to 29 ps ahead of the mean of the flops that feed the
macro at SS, against the limit of 15 ps:

::

   macro g_bank[0].u_queue_bank.u_flags_ram.u_macro/rclk: 251.0 ps, fed by flops at 276.9 ps mean (351 pins), lead 25.9 ps

The clock stage now sizes each macro leaf buffer by bisection over the LVT buffers (BUFx16f down to BUFx2) for a
lead near 6 ps, between -3 and 15 ps, and sets it dont_touch. Without dont_touch the repairs that follow
resized some of them and the lead crept back to 21 ps. A first version that tried all 18 LVT and SLVT sizes
with two passes took about 1 s a trial and was stopped.

==============================  ==================  ===================
Figure (SS, placement)          BUFx16f leaves      sized, dont_touch
==============================  ==================  ===================
macro lead, worst               29.6 ps             11.6 ps
macro lead, worst at FF         not measured        10.8 ps
clk skew over all sinks         40.7 ps             27.3 ps
clk insertion, worst sink       283.2 ps            291.3 ps
==============================  ==================  ===================

The lead is measured on the flow's placement estimate; the routed and extracted figures are in the sign-off
run's record.
