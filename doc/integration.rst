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

You build the hand-off views with ``make handoff``. It takes the final
database of the flow, builds it first where it is missing or out of date,
and writes every view into build/handoff/. Nothing there is committed, and
each view follows whatever layout the flow last produced.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - how it was checked
   * - routed database
     - ``sqs.odb``
     - read by the router for each corner's timing views; OpenROAD can't
       read it, so use the DEF there
   * - routed DEF
     - ``sqs.def``
     - read in OpenROAD and timed with each corner's SPEF
   * - merged GDS
     - ``sqs.gds``
     - one top cell ``sqs``, outline equal to the abstract's
   * - abstract
     - ``sqs.lef``
     - loaded as a macro under a small top; size, pins, supply pins and
       obstructions read from it
   * - timing models, SS and FF
     - ``sqs_SS.lib``, ``sqs_FF.lib``
     - loaded under the small top; port paths compared with the routed
       block at the same corner
   * - netlist
     - ``sqs.v``
     - linked and timed with ``sqs_func.sdc`` and the SS SPEF
   * - netlist with supplies
     - ``sqs.pg.v``
     - linked and timed with ``sqs_shift.sdc`` and the FF SPEF
   * - parasitics, SS and FF
     - ``sqs_SS.spef``, ``sqs_FF.spef``
     - read with the DEF and with both netlists
   * - constraints, functional and shift mode
     - ``sqs_func.sdc``, ``sqs_shift.sdc``
     - read on the netlists without a warning

``make handoff-readback`` reads every view back and tables the port paths,
and ``make handoff-readback-fails`` shows its comparison failing on bad
inputs. The figures of the last read-back are in the run record
handoff-readback.

The abstract has its signal pins on M4 and M5 at the die edge and its
supply pins VDD and VSS on the M8 and M9 straps. M1 to M7 are obstructed over
the whole die. M8 and M9 carry only the straps, so your top can route
across the block between them. The GDS holds the register files
(``fakeregfile_128x64``) as empty cells, because the platform has no layout
for them.

The timing models describe the functional mode, with the scan enable and
test mode held low, so ``scan_en`` and ``test_mode`` have no arcs. Times are
in ps and loads in fF. Each corner's model is written in a session of its
own, from the functional SDC without its driving cells. The inputs have
setup and hold checks against ``clk`` or ``pclk``, the outputs have
clock-to-output arcs, and each clock pin carries the block's clock tree
path, which your tree must balance against. The input checks already hold
the block's derates, but the clock-to-output arcs do not, so you must give
the instance the block's 5% cell derate. For the shift mode, time the
netlist with its SPEF and ``sqs_shift.sdc``.

Note that the models are optimistic on ``rst_n`` and ``presetn``. The block
bounds both to one core period, with the clock latency ignored, and the
model turns that bound into a setup check at the clock pin that credits the
block's clock insertion. Budget the resets against ``sqs_func.sdc``, or add
the clock tree path of the model's clock pin to their arrival.

The SDC files are the project's constraints with every value resolved, so
they read without any file outside the repository. Their port delays refer
to a register clock pin inside the block (``-reference_pin``), so they serve
for timing the block's own netlist, flat or under your top. The driving
cells name no library and resolve at whichever corner you load. ASAP7 has
one set of extraction rules, so both SPEF files hold the same extraction.
