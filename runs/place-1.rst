place-1 and place-2: placement on the designed floorplan
========================================================

The first placements ran the flow through detailed placement on the designed
floorplan: macros placed by query in facing pairs, pins on their edges,
taps, the power grid, the scan flop swap, timing-driven global placement at
SS, chain stitching by location and detailed placement. Clocks are ideal.

.. list-table::
   :header-rows: 1

   * - run
     - netlist cells
     - utilization
     - worst setup slack (ps)
     - worst hold slack (ps)
     - chains
   * - place-1
     - 45,597
     - 55%
     - +131.3
     - +10.1
     - 8 x 1,066-1,067, 1 x 84
   * - place-2
     - 45,593
     - 54.8%
     - +86.2
     - +6.2
     - 8 x 1,076-1,077, 1 x 84

The worst path of place-2 runs from ``u_apb_regs.event_count[12]`` into the
32-bit counter ``u_apb_regs.g_counter[3].count[31]``, 961 ps against 1,047 ps
required. The highest region density was 56.6%, against the limit of 70%.

A trial global route of place-2, outside the flow and with a 25% layer
derating, left 14 overflowing edges, mostly on M6, at 20.7% overall use.

Not checked in these runs: the power-grid vias against the DRC deck, IR drop,
and any corner but SS.
