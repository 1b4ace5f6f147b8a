synth-2: synthesis with the grant tables and release queues
============================================================

The RTL with several grants per queue, the release queues and the changed
wheel was synthesized at ``NUM_CLASSES`` = 8 with the script of synth-1, and
the netlist was proved equal to the RTL.

::

    Note: [FLOW-040] 72278 cells, 13716 of them registers, area 16053.3
    Verdict: EQUIVALENT

.. list-table::
   :header-rows: 1

   * - RTL
     - cells
     - registers
     - area with macros (um2)
   * - frozen design (synth-1)
     - 48,104
     - 8,504
     - 12,330
   * - grant tables and release queues (4b82401)
     - 72,122
     - 13,267
     - 15,934.8
   * - entry clock gates, W copy, hold spread (b2b972a)
     - 70,512
     - 13,477
     - 15,755.5
   * - two lists a slot, paired appends (057e27f)
     - 72,955
     - 13,664
     - 16,072.6
   * - shorter charge and park paths (76fbffd)
     - 72,278
     - 13,716
     - 16,053.3

The design is now about 45% above the plan's estimate of about 50,000 cells
with scan and repair, and 50% above synth-1. Almost all of the growth is in
the eight queue banks. Synthesized alone, a bank went from 1,260 cells and
254 registers to 4,207 cells and 749 registers. Its grant table of twelve
entries needs two lookups (the address stage and the charge port), two
12-way selects of the entry and two write ports, and these muxes, not the
15-bit arithmetic, carry the area: the arithmetic operators add up to about
35 um2 of a bank's 574 um2 of logic. Gating each entry's clock and keeping a
copy of W in the entry brought a bank to 3,933 cells. The wheel's two lists,
cursors and paired appends add about 2,400 cells.

Not checked in this run: timing beyond synthesis's own estimate (see
place-3), and a smaller grant table, which the specification fixes at
twelve entries a bank.

The top-up limit added in 485e231, a 16-bit compare and select in each
bank, came after this run and was not synthesized.
