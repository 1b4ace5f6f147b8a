eco-trial: the timing ECO stage on a routed database
====================================================

The ECO stage (flow/sqs/eco.tcl) was run twice on the routed database of
signoff-full-3 (commit 4e176bb), outside the flow's build folder, with two
threads.

As written, the stage found no violation on the extracted wires and passed
the database through as a copy:

::

   before the ECO: setup wns 110.04 ps at SS, hold wns 4.44 ps at FF
   no ECO needed

To exercise the repair path, a scratch copy of the script raised the trigger
and the hold target to 20 ps. The stage then repaired hold under an
incremental global route, took the wires off the touched nets and routed
them again:

::

   ECO added 5669 instances, moved 6 and reroutes 11219 nets
   [WARNING DRT-9910] 3289 violations are left after 5 rounds; this layout does not close.
   after the ECO: setup wns 110.01 ps at SS, hold wns 17.56 ps at FF

.. list-table::
   :header-rows: 1

   * - run
     - hold target
     - instances added
     - setup WNS at SS
     - hold WNS at FF
     - router markers
   * - routed database of signoff-full-3
     - 
     - 
     - +110.04
     - +4.44
     - 2,756
   * - ECO as written
     - violations only
     - 0
     - +110.04
     - +4.44
     - 2,756 (copy)
   * - ECO with a 20 ps hold target
     - 20 ps
     - 5,669
     - +110.01
     - +17.56
     - 3,289

The router's markers in the trial are the register-file pin-edge markers of
the input database (M4 spacing, end-of-line and shorts at the macros' pin
edges), more of them because far more nets ended at buffers beside the
macros. The trial shows that the stage runs from a routed database to a
routed database with the slack it was asked for; it was not run through
sign-off, and a 20 ps hold target is no setting of the flow.
