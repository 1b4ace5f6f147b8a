Eulytite-SQS integration notes
==============================

These notes are for the NIC top that places two copies of ``sqs``, one for
each network port. The block is flat, with no hardened partition inside it,
so flat timing across a hierarchy has nothing to judge at this level. The
figures come from the run of record named in each section. Figures that rest
on the register file's typical-only timing view are estimates.

Clock
-----

``clk`` enters at mid-height on the west edge and ``pclk`` on the same edge.
One tree drives the flops and the 44 clock pins of the register files. The
table gives the clock arrival at the sinks of each group from the ``clk`` or
``pclk`` pin, with the sign-off extraction of the routed layout. Late
arrivals carry the 5% derate. A group's macros are counted by their clock
pins (``rclk`` and ``wclk``).

.. include:: insertion_table.rst

The figures are from run release-2.3 and were read with the sign-off
extraction of that run. The columns beside them and the last column give
release 2.1's figures (doc/insertion_table_release_2_1.rst, which compares
them with release 1.2's) and each group's change from them. At SS every
``clk`` sink arrives within 311.1 ps of the ``clk`` pin, and the skew of
``clk`` is 28.0 ps (19.7 ps at FF). The register file clock pins lead the
flops that feed them by at most 11.9 ps at SS and 7.4 ps at FF. These
figures rest on the register file's typical-only timing view and are
estimates. The tables of release 2.0, never signed off, and of release
2.2's ECO layout stay in doc/insertion_table_release_2_0.rst and
doc/insertion_table_release_2_2.rst.

Ports
-----

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - clock
     - budget outside the block
   * - ``db_valid``, ``db_data``, ``db_ready``
     - west
     - ``clk``
     - 450 ps in and out
   * - ``cpl_valid``, ``cpl_data``, ``cpl_ready``
     - east
     - ``clk``
     - 610 ps in and out
   * - ``gnt_valid``, ``gnt_data``, ``gnt_ready``
     - north
     - ``clk``
     - 450 ps in and out
   * - ``apb_*``
     - west
     - ``pclk``
     - 5 ns in and out
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - south
     - ``clk``
     - 40% of the period at each end, in shift mode
   * - ``scan_in[8]``, ``scan_out[8]``
     - south
     - ``pclk``
     - 40% of the period at each end, in shift mode

The budgets count from the mean clock arrival at the block's registers
(the ``-reference_pin`` of the resolved SDC), so your top must time a port
from its own register to the block's pin within the budget, counting from
the same arrival. ``gnt_ready`` drives the grant register's load enable
directly, within its 450 ps. Inputs are driven by a ``BUFx2`` and outputs
see 4 fF in the block's own analysis.

Resets
------

Each reset can be asserted alone. ``rst_n`` must stay low for at least 32
``clk`` cycles and at least four ``pclk`` cycles, and ``presetn`` for at
least four ``pclk`` cycles with ``clk`` running. While the core is in reset,
and until the memories are cleared (at most 140 ``clk`` cycles after the
release), ``db_ready``, ``cpl_ready`` and ``gnt_valid`` are low and every
APB access ends with ``apb_pslverr``. ``presetn`` abandons an APB access in
progress and keeps the queue state. At a core reset the transmit engine
must discard every grant issued before it and send no completion for it.
The interface specification gives the full rules (section Resets and
initialization).

Registers
---------

.. list-table::
   :header-rows: 1

   * - offset
     - register
     - access
   * - 0x000
     - ``ID``
     - read
   * - 0x004
     - ``STATUS``
     - read
   * - 0x010
     - ``QUANTUM``
     - read, write
   * - 0x014
     - ``RATE_SLOT``
     - read, write
   * - 0x018
     - ``RATE_INTERVAL``
     - read, write
   * - 0x020
     - ``QUEUE_SEL``
     - read, write
   * - 0x024
     - ``QUEUE_CFG``
     - read, write
   * - 0x028
     - ``QUEUE_STATE``
     - read
   * - 0x02C
     - ``QUEUE_GRANTS``
     - read
   * - 0x040 to 0x050
     - ``DB_DROPPED``, ``CPL_DROPPED``, ``CPL_STALE``, ``CPL_OVERRUN``,
       ``GRANTS``
     - read, write clears

The fields and reset values are in the interface specification (section
Registers).

Test
----

``scan_en`` and ``test_mode`` are static inputs, low in functional use.
Scan shift runs at 100 MHz. Every flop but the reset synchronizers' is a
scan flop (SDFH, whose output is inverted, so each chain inverts at every
stage). Clock gates take ``scan_en`` as their test enable and
``test_mode`` bypasses the reset synchronizers. The chain lengths are those
of run release-2.3; the spare cells' scan flops are in no chain.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
   * - 0 to 7
     - ``clk``
     - 1,956 to 1,957 each
   * - 8
     - ``pclk``
     - 84

Power
-----

The block's supply pins are the VDD and VSS straps of the M8 and M9 mesh,
1.6 um wide at a 10 um pitch, which your top lands its grid on. The
sign-off's static drop inside the block, fed over those pins, is 1.19% on
VDD and 1.30% on VSS with the workload's activity (174.3 mW for the block,
run release-2.3). It counts each register file at its own Liberty power,
about 5 mW at 900 MHz, plus 2.5 mW, which is an estimate from a
typical-only view. The chip's 3% per rail is shared between levels, so the
drop of your grid to these pins must stay within what is left, about 1.7%.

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
release-2.3.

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

The block bounds ``rst_n`` and ``presetn`` at its registers to one core
period from the clock edge, with the clock latency ignored. A setup check of
a model can't carry such a bound, because it credits the block's clock
insertion, so the models' reset checks are optimistic. Each corner's views
therefore hold the reset budgets (``sqs_SS_resets.sdc``,
``sqs_FF_resets.sdc``): the part of the bound that the block leaves to the
path outside it, as a maximum delay to each of the block's reset pins with
the clock latency ignored. Set ``sqs_instance`` to the block's instance path
before you read the file of a corner. A timer that ends paths at such a pin
applies it directly. OpenROAD ends no path at a pin without a check, so
there you read the arrival of each reset at the block's pin with
``report_arrival`` and hold it to the budget, as the read-back does. On run
release-2.3 the budgets are 975.51 ps for ``rst_n`` and 1,115.67 ps for
``presetn`` at SS, and 1,037.60 ps and 1,112.79 ps at FF. In functional mode the budgets cover the
paths to the synchronizers' clear pins. The assertion reaches the registers
through the synchronizer's clear, which the static timer does not time and
which the minimum reset lengths under Resets above make safe (specification,
Resets). The paths from the
resets to ``db_ready``, ``cpl_ready``, ``gnt_valid`` and ``apb_pready``,
which the reset inputs cut directly, are ordinary arcs of the models.

The models are written by the router's timer. In run release-2.3 they agree
with the routed block within 0.33 ps at all 24 port comparisons in the
router's timer, and within 0.83 ps in the open timer that the sign-off
uses. On the layout built before the leaf search's patience (commit
11d3807), the open timer read the completion hold at SS 2.63 ps away from
the model, so the 2 ps agreement is not a property of every layout.

The SDC files are the project's constraints with every value resolved, so
they read without any file outside the repository. Their port delays refer
to a register clock pin inside the block (``-reference_pin``), so they serve
for timing the block's own netlist, flat or under your top. The driving
cells name no library and resolve at whichever corner you load. ASAP7 has
one set of extraction rules, so both SPEF files hold the same extraction.
