Clock tree: macros on the register tree
=======================================

The first tree took the 44 macro clock pins off ``clk`` before the tree was built and hung each pin on the
nearest ungated leaf net afterwards, as planned against a separate macro tree. The ungated part of the tree is
thin near the banks (60 leaf nets clock only registers), so the pins landed 7 to 57 um from their leaf
buffers, up to eight pins on one net. The macros then came far behind the flops that feed them, and hold
repair at FF ran out of room:

::

   [INFO RSZ-0046] Found 3320 endpoints with hold violations.
   0 | ... | -183.913 | -111328.236 | g_bank\[5\].u_queue_bank.u_links_ram.u_macro/wen_in
   [INFO RSZ-0032] Inserted 5271 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

A tree built with the macro pins left on ``clk`` showed that this tree builder puts no macro on a tree of its
own: each macro clock pin gets a leaf buffer of its own (``clkbuf_leaf_N_clk``, one load) on the register tree,
at the same depth as the flops. The stage now builds one tree for flops and macros and keeps that structure.

=====================================  ====================  =======================
Figure (SS, placement estimate)        pins hung after tree  one tree, own leaves
=====================================  ====================  =======================
hold endpoints before repair (FF)      3320                  817
worst hold before repair (FF)          -184 ps               -30 ps
hold buffers inserted                  5271, stopped at cap  1617
clk latency, flops                     not measured          232 to 283 ps
=====================================  ====================  =======================

Not checked in this run: routed figures (the run stopped in hold repair).
