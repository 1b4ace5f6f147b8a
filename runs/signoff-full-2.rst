signoff-full-2: port buffers kept through repair
================================================

The second whole sign-off run (``make signoff``, out folder full2, with
``--record``) read a layout built with two flow changes made after
signoff-full-1: pins kept 1 um from the die's corners, and dont_touch on the
buffer at every port right after ``buffer_ports``, so that repair could not
take out the ``rst_n`` port buffer again.

The port buffer of ``rst_n`` stayed, and the corner pin's markers were gone,
but four checks that had passed now failed:

::

   FAIL  equiv        12 of 8707 registers' next states differ from the synthesised netlist:
                      u_apb_regs.event_count[13], [14], [15], [17], [18] and 7 more
                      21 of 3212 macro inputs differ: u_timing_wheel.u_tails_ram.u_macro/wdata_in[29] ...
   FAIL  rtl          the same registers and macro inputs against the RTL
   FAIL  structure    2 nets with drivers that can fight: scan_out[6], scan_out[8]
   FAIL  crossings    u_apb_regs.event_count[13] takes u_apb_bridge.req_addr with no select ...

The placed netlist of the same flow is proved equal to the synthesized one
(CI's equivalence step), so the change in function comes from a later stage.
The scan outputs are driven in the RTL by constants, which ``buffer_ports``
buffers; with those buffers held, the stitched chain ends and the kept buffers
both drive ``scan_out[6]`` and ``scan_out[8]``. The cause of the register and
macro input differences was not found in the time left; the record
place-dont-touch gives it.

.. list-table::
   :header-rows: 1

   * - check
     - signoff-full-1
     - signoff-full-2
   * - equiv, rtl, structure, crossings
     - pass (structure and crossings after their entries)
     - fail
   * - electrical port buffers
     - fail (rst_n)
     - pass
   * - router markers
     - 2,726
     - about 2,600
   * - setup slack at SS
     - +130.5 ps
     - +70.8 ps

The dont_touch on port buffers was taken out of the flow again, and the
``rst_n`` port buffer stays listed as open. Its figures were recorded in
runs/signoff.csv by that run; the next whole run replaces them.
