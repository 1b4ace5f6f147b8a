Sign-off: first whole run on the routed layout
==============================================

The first layout through GDS (build/final/sqs.def and sqs.gds, from the netlist with the crossbar and wheel
fixes) went through the whole sign-off (``signoff run signoff/sqs.toml --out build/signoff/full -j 8``, about
31 minutes). Timing and the clock tree pass in both modes at all three corners. The verdict is FAIL.

::

   PASS  slack        setup_slack_func_SS_ns = 0.1305, hold_slack_func_FF_ns = 0.004351
   PASS  clocks       clock_latency_ns = 0.2332, clock_skew_ns = 0.0214, clock_slew_ps = 24.01, port_skew_ns = 0.01128
   FAIL  routing      router_violations = 2726
   FAIL  lvs          8 shorts: VDD to VSS to _008708_ to _008724_, ...
   FAIL  drc          95 in M5.S.2, M6.W.2, V4.S.1-2-3, V5.S.1-2-3 (55 of 273 windows)
   FAIL  ir           VDD 3.67 %, VSS 4.62 % (at most 3)
   FAIL  electrical   port_buffers: rst_n meets logic with no buffer

==============================  ==============  ==============================================
Item                            Figure          Cause
==============================  ==============  ==============================================
routing rules on M4, V4, V5     2726 markers    register file abstract: M4 rails 0.024 um from
                                                the pins (record route-macro-pins)
lvs shorts                      8               the same access metal, which joins VDD and VSS
                                                through the rails of the black-box macros
drc M5.S.2, V4.S, V5.S          27              the same, at the macro pin edges
drc M6.W.2                      68              M5 to M8 via stacks leave 1.6 um tall M6 pads
                                                under the 1.6 um M8 straps (limit 0.64 um)
ir                              4.62 %          macro power 164 mW: each register file has
                                                4.97 mW from its Liberty plus the 2.5 mW added
electrical port_buffers         rst_n           repair removed the port buffer of rst_n
structure unread_input          2               apb_pwdata[30:31] are never read (RTL)
crossings unlisted              2742            no [[crossing]] entries yet
goals                           16 and 424      bench figures (two queues, rate limited)
record                          error           runs/signoff.csv has no row for sqs
==============================  ==============  ==============================================

The project's own figures on the same layout, on the sign-off run's SPEF (late arrivals with the 5% derate):
clk insertion at most 265.3 ps at SS and 167.1 ps at FF, skew 29.7 and 27.4 ps, hold buffers 3.11% of cell
area, SLVT 1.6% of cells, utilization 55.8% and the highest region density 56.6% pass. The macro lead fails at
one pin: g_bank[3] links rclk leads its flops by 17.6 ps at SS and 16.2 ps at FF (limit 15), the next pin by
11.9 ps. The stage sized it for 6 ps on the placement estimate; the routed flop leaves came out slower.

The flow's own extraction (openroad's extract_parasitics with the rules file alone) read the clock 50 to 70 ps
faster (193.8 ps at most at SS) and passed the macro lead at 14.1 ps, because it has no via resistance, which
the sign-off sets before extracting. Those figures are not used.

The drc check ran on 55 of the die's 273 windows, so its counts are a sample. The console log of the run was
overwritten by a second start that the sign-off refused; report.json and the check logs are complete.
