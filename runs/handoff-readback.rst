handoff-readback: hand-off views and their read-back
=====================================================

The hand-off views were built by ``make handoff`` from the final database of
the run of record, signoff-full-3 (commit 4e176bb). Its stage databases were
copied from the main build and touched in stage order, and make was given
``-o build/flow/floorplan.odb`` so that it took them as built. The views
were then read back by ``make handoff-readback``. Both ran with
FLOW_THREADS=2 on two cores. The views took 43 s, the read-back 4 min 46 s.

Port paths
----------

The model of each corner was loaded into a small top (tests/cases/handoff_top)
and the routed DEF into OpenROAD with the same corner's SPEF. Both sides read
the hand-off SDC of the functional mode without its driving cells, and with
the port delays counted from the clock ports. The top has no register of the
block to refer to, so the reference pins were dropped on both sides. This
puts the launching clock about 200 ps (SS) ahead of the block's registers,
and the hold slack of the inputs is negative on both sides for that reason
alone. The top kept the 5% cell and net derates and left out the register
files' own derates, which the model carries inside. Slack is in ps, worst
over each group of ports.

.. list-table::
   :header-rows: 1

   * - path
     - check
     - SS model
     - SS block
     - FF model
     - FF block
   * - doorbell, ``db_valid`` and ``db_data``
     - setup
     - 445.89
     - 445.97
     - 543.73
     - 543.73
   * - doorbell
     - hold
     - -175.23
     - -175.37
     - -120.82
     - -120.80
   * - completion, ``cpl_valid`` and ``cpl_data``
     - setup
     - 373.56
     - 374.21
     - 426.84
     - 427.03
   * - completion
     - hold
     - -168.47
     - -168.54
     - -116.16
     - -116.08
   * - grant, ``gnt_valid`` and ``gnt_data``
     - setup
     - 13.33
     - 13.37
     - 287.03
     - 287.19
   * - grant
     - hold
     - 291.65
     - 291.70
     - 171.69
     - 171.73
   * - APB inputs
     - setup
     - 4,717.56
     - 4,717.88
     - 4,823.95
     - 4,824.19
   * - APB inputs
     - hold
     - -20.50
     - -20.31
     - -24.32
     - -24.28
   * - APB outputs
     - setup
     - 4,755.88
     - 4,756.17
     - 4,852.96
     - 4,853.07
   * - APB outputs
     - hold
     - 144.72
     - 144.73
     - 76.52
     - 76.51
   * - resets, ``rst_n`` and ``presetn``
     - setup
     - 625.54
     - 429.49
     - 859.55
     - 735.04

Every path in the table starts or ends at a scan flop (SDFHx1 or SDFHx3), not
at a register file, so none of these figures rests on the register file's
typical-only view.

On the data ports the model is within 0.65 ps of the block. It is slightly
pessimistic on most paths (completion setup at SS by 0.65 ps) and optimistic
by at most 0.14 ps (doorbell hold at SS). The rest is table interpolation and
the difference between the two timers: the model is written by the router's
timer and the block is timed in OpenROAD, and the router's timer reads the
``gnt_data[9]`` path at SS as 13.57 ps against OpenROAD's 13.37.

The model's clock-to-output arcs are written without the derates, while its
input setup and hold values carry them. The top must therefore derate the
instance by the block's 5% on cells. A first read-back without any derate at
the top gave 42.51 ps of setup on ``gnt_data[9]`` at SS instead of 13.37, and
307.53 ps of hold on ``gnt_data[26]`` instead of 291.70. The arrivals differ
by exactly 1.05 and 0.95.

On the resets the model is optimistic by 196.05 ps at SS and 124.51 ps at FF.
This is a listed miss, and ``make handoff-readback`` exits 1 on these two rows.
The block bounds ``rst_n`` and ``presetn`` by ``set_max_delay
-ignore_clock_latency`` to one core period. Liberty can express that bound
only as a setup check at the clock pin, and the model's check credits the
capture clock's insertion delay (about 196 ps, early and derated, at SS) that
the bound ignores. The top must budget the resets against the block's own
SDC, or add the model's clock tree path of ``clk`` and ``pclk`` to their
arrival.

The model writer also warns that it leaves out exceptions with ``-to`` or
``-through`` (LPN-0006). In the functional mode these are the bounds and hold
false paths between ``clk`` and ``pclk``, which lie inside the block. No port
of the model has an arc to the other clock, so the port paths are not
affected.

Separate sessions and driving cells
-----------------------------------

Each corner's model is written in a session that holds only that corner's
libraries, from an SDC without ``set_driving_cell``. Two probes outside the
flow tried the alternatives on the FF model. One was written with both corners
loaded (``write_timing_model -scene fast_func``), the other with the driving
cells kept. Both gave the same port paths as the committed model within
0.01 ps, so neither trap showed with this version of the router. The model
written with both corners loaded did carry the register file's typical
0.70 V and 25 C as its nominal conditions, where the single-corner FF model
has 0.77 V and 0 C. The flow keeps the separate sessions and the SDC without
driving cells.

Other views
-----------

.. list-table::
   :header-rows: 1

   * - view
     - read back as
     - result
   * - abstract, ``sqs.lef``
     - macro under the small top
     - 202.338 x 128.790 um, 207 signal pins on M4 and M5, VDD and VSS on
       M8 and M9, obstructions on M1 to M7 and the threshold layers, every
       pin in the model
   * - netlist, ``sqs.v``
     - linked with ``sqs_func.sdc`` and the SS SPEF
     - 56,694 instances, no SDC warning, setup +110.70, hold +19.04
       (estimates, register files at typical)
   * - netlist with supplies, ``sqs.pg.v``
     - linked with ``sqs_shift.sdc`` and the FF SPEF
     - 376,794 instances, no SDC warning, setup +4,786.65, hold +4.48
       (estimates); 44 warnings that the register file's Liberty has no
       VDD and VSS pins, which its LEF has
   * - GDS, ``sqs.gds``
     - KLayout, against the abstract
     - one top cell ``sqs``, outline equal to the abstract's,
       ``fakeregfile_128x64`` an empty cell
   * - SPEF, ``sqs_SS.spef`` and ``sqs_FF.spef``
     - with the DEF and each netlist
     - the same extraction, since the platform has one set of rules; the
       files differ only in the order of coupling entries

The timing sessions that wrote the models read the block at SS with setup
slack +110.04 ps and hold +19.03 ps, and at FF with +272.70 ps and +4.17 ps.
These include the register files' paths and are estimates. The extraction
found 232 nets whose metal touches another net, the router's shorts of the
run of record, and keeps them in the parasitics.

``make handoff-readback-fails`` showed the comparison failing on the SS
model against the FF block (97.84 ps on the doorbell setup) and on an
abstract of another outline.

From a clean checkout
---------------------

``make handoff`` was also run in a fresh clone of the branch with an empty
build folder, on the same two cores. Make built synthesis, the floorplan,
placement, the clock tree, routing, the final database and the GDS before
the views, in 39 min 40 s. The final DEF had the same checksum as the copied
one, and the abstract, both models, both SDC files and both netlists came
out byte for byte the same. The GDS differed only in its time stamps.

Not checked
-----------

The read-back was not repeated on the clean build's views, since they are
the same files. The abstract has not been placed and routed in a real top,
the netlist with supplies has not been through LVS, and the sign-off
command has no check of hand-off views.
