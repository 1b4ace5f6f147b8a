Eulytite-SQS integration notes
==============================

These notes are for the NIC top that places two copies of ``sqs``, one for
each network port. The block is flat, with no hardened partition inside it,
so flat timing across a hierarchy has nothing to judge at this level. The
top balances its clock against the figures below.

Clock insertion by sink group
-----------------------------

The table gives the clock arrival at the sinks of each group, from the
``clk`` pin, with the sign-off extraction of the first routed layout (run
signoff-full-1). Late arrivals carry the 5% derate. A group's macros are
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
     - 206.7
     - 265.3
     - 130.3
     - 165.3
   * - flops, queue banks
     - 2,032
     - 208.6
     - 264.9
     - 129.4
     - 167.1
   * - flops, ready maps
     - 704
     - 206.0
     - 257.9
     - 129.2
     - 159.0
   * - flops, timing wheel
     - 1,149
     - 209.0
     - 261.4
     - 128.7
     - 163.4
   * - flops, grant arbiter
     - 741
     - 211.5
     - 260.1
     - 131.9
     - 164.5
   * - flops, ingress units and crossbar
     - 1,695
     - 206.3
     - 252.7
     - 129.4
     - 157.6
   * - flops, register file and memory clearing
     - 380
     - 209.6
     - 260.9
     - 130.2
     - 163.7
   * - macros, flags banks
     - 16
     - 206.2
     - 253.4
     - 125.4
     - 154.4
   * - macros, links banks
     - 16
     - 205.6
     - 256.0
     - 122.5
     - 155.7
   * - macros, ready leaves
     - 8
     - 207.6
     - 253.1
     - 127.0
     - 155.4
   * - macros, wheel
     - 4
     - 213.0
     - 254.7
     - 130.2
     - 154.6
   * - ``pclk`` flops
     - 86
     - 66.3
     - 80.1
     - 39.3
     - 47.7

The specification's cap is 350 ps at every sink at SS, and the skew limit is
80 ps. The measured skew of ``clk`` is 29.7 ps at SS and 27.4 ps at FF. These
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
