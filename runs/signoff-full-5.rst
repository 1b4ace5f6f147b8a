signoff-full-5: the park queue design on the new outline
========================================================

This run laid out the frozen park queue design (commit 98b22a7) on the
outline derived again from its netlist, 234.738 x 148.230 um, from a clean
clone with ``make gds`` at eight threads, and ran the sign-off without its
bench, coverage, mutants and gate-level checks, since the bench was still
being brought to the new RTL. The hand-off views were built and read back
on the same layout.

The layout met every target of the project's own checks and the sign-off's
layout, timing, power and drop checks:

.. list-table::
   :header-rows: 1

   * - figure
     - release-1.0
     - signoff-full-5
   * - cells after synthesis
     - 72,154
     - 75,392
   * - die area
     - 26,059 um2
     - 34,795 um2
   * - utilization after routing, highest region density
     - 75.5%, 75.8%
     - 57.8%, 59.9%
   * - setup at SS, hold at FF (sign-off)
     - +82.5 ps, +2.7 ps
     - +96.1 ps, +0.8 ps
   * - clock insertion at SS, skew at SS and FF
     - 305.6 ps, 38.2 and 35.5 ps
     - 222.8 ps, 40.1 and 21.9 ps
   * - register file clock lead at SS and FF
     - 13.3 ps, 14.9 ps
     - 6.9 ps, 4.1 ps
   * - hold buffers, SLVT share
     - 4.21%, 2.2%
     - 4.58%, 1.9%
   * - static drop, VDD and VSS (sign-off)
     - not run
     - 1.22%, 1.22%
   * - power on the workload (sign-off)
     - not run
     - 173.8 mW
   * - router markers, DRC, LVS
     - none, clean, clean
     - none, clean, clean

The sign-off's power and drop checks now run with the locked register file
power of 2.5 mW a macro, which the check adds to each register file's own
Liberty power, and pass on both rails. The project's own drop check was
therefore taken out of ``make signoff``.

Four checks failed::

   FAIL  crossings    fail unlisted/func: 37 crossings with no [[crossing]] entry: presetn (asynchronous) to u_apb_bridge.state[1] (pclk)
   FAIL  constrained  fail port_hold: 2 ports are timed against a clock for setup, with hold cut (give an asynchronous one a set_max_delay): presetn, rst_n
   FAIL  sdc          fail input_delay/func: presetn, rst_n: no [[timing.port]] gives input_ns
   ERROR goals        this run measured no figure bench_grant_rate_two_classes_permille

The last follows from the bench being left out. The other three came from
the reset constraints of commit b842f90, which bounded the resets only at
the registers, so that the new paths from the resets to the handshake
outputs could be timed against the output budgets. The sign-off then took
the resets as ordinary inputs. Commit a04403f bounds them at every pin
again, with one APB period from ``presetn`` to ``apb_pready``, whose output
budget is longer than a core period, and the APB reset's assertion is
listed as a crossing with its reason, as the core reset's is.

The hold slack of 0.8 ps at FF is on a path into a links register file
(``g_bank[6].u_queue_bank.commit_links[12]`` to ``wdata_in[44]``). The
flow's own timing, in the router's timer, gave that layout 4.5 ps. The flow
repairs hold to 5 ps in its own timer, so the gap between the two timers
took nearly all of the margin. Commit 0f527ea repairs hold to 10 ps.

The hand-off models agreed with the block timed in the router's timer
within 0.4 ps on all 24 port comparisons. Against the open timer that the
sign-off uses, 10 of 24 differed by more than 2 ps, all with the models
pessimistic, by up to 13.2 ps on doorbell setup at SS. Read side by side on
the rebuilt layout of release-1.0, the worst doorbell path runs through an
``AO332x1`` with a 122 ps input transition, which the router's timer gives
96.9 ps and the open timer 84.8 ps, on the same view, libraries and
parasitics. Without the derates, and with a model written from the SPEF
alone, the difference stayed, so it lies in the two timers' delay
calculation.

Not run in this record: the bench, coverage, mutants and gate-level
checks, and the whole sign-off after the fixes, which the release run
makes.
