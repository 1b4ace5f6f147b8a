Eulytite-SQS integration notes
==============================

These notes are for the NIC top that places two copies of ``sqs``, one for
each network port. The block is flat, with no hardened partition inside it,
so flat timing across a hierarchy has nothing to judge at this level. The
top balances its clock against the figures below.

Clock insertion by sink group
-----------------------------

The table gives the clock arrival at the sinks of each group, from the
``clk`` pin, with the sign-off extraction of the routed layout of run signoff-full-3. Late arrivals carry the 5% derate. A group's macros are
counted by their clock pins (``rclk`` and ``wclk``).

.. list-table::
   :header-rows: 1

   * - sink group
     - sinks
     - SS early min (ps)
     - SS late max (ps)
     - FF early min (ps)
     - FF late max (ps)
   * - flops, class engines
     - 1,920
     - 206.6
     - 265.1
     - 129.3
     - 165.8
   * - flops, queue banks
     - 2,032
     - 207.5
     - 265.4
     - 127.0
     - 162.9
   * - flops, ready maps
     - 704
     - 208.1
     - 261.0
     - 128.4
     - 162.3
   * - flops, timing wheel
     - 1,149
     - 212.1
     - 267.2
     - 131.5
     - 167.6
   * - flops, grant arbiter
     - 741
     - 209.0
     - 257.3
     - 128.8
     - 159.7
   * - flops, ingress units and crossbar
     - 1,695
     - 207.0
     - 261.3
     - 128.4
     - 163.0
   * - flops, register file and memory clearing
     - 380
     - 208.0
     - 264.3
     - 128.5
     - 164.7
   * - macros, flags banks
     - 16
     - 207.0
     - 253.3
     - 125.3
     - 150.7
   * - macros, links banks
     - 16
     - 206.0
     - 252.3
     - 123.5
     - 149.5
   * - macros, ready leaves
     - 8
     - 210.4
     - 251.2
     - 128.3
     - 155.2
   * - macros, wheel
     - 4
     - 217.9
     - 256.0
     - 131.3
     - 156.6
   * - ``pclk`` flops
     - 86
     - 62.2
     - 75.7
     - 36.3
     - 44.5

The specification's cap is 350 ps at every sink at SS, and the skew limit is
80 ps. The measured skew of ``clk`` is 28.9 ps at SS and 26.0 ps at FF. These
figures rest on the register file's typical-only timing view and are
estimates.

Ports
-----

The port budgets count from the mean clock arrival at the registers, about
250 ps at SS for ``clk`` in this layout. ``gnt_ready`` drives the grant register's
load enable directly and has 450 ps of the period outside the block. The
clock and reset pins are on the west edge with the doorbell and APB pins,
the grant pins on the north edge and the completion pins on the east edge.

Hand-off views
--------------

The routed database, DEF, GDS and netlist are built by ``make gds`` under
build/final/. The block's abstract (LEF) and timing model (Liberty) are not
built yet.
