signoff-full-4: the several-grants design, laid out and signed off
===================================================================

``make signoff`` on commit 432e1a6, the RTL of the several-grants change
(grant tables, charges that skip the bank pipeline, release queues, the
three wheel changes) with the bank on the reviewed rules, the frozen
outline, the pin-edge keep-outs at the register files, the M7-strap power
grid, the macro clock leaf sizing and the held port buffers. Flow and
sign-off ran with eight threads. The verdict was SIGNOFF FAIL.

::

   PASS  lvs          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   FAIL  routing      5 of 6 items passed
           fail rules/Corner_Spacing/M1: 3 ... _054707_ at 142.875 76.037 um, ...
   FAIL  gatesim      22 of 24 items passed
           fail synth/test=mixed,seed=4: ... 127 zero-byte grants after the grant that emptied it
   OPEN  bench        15 of 16 items passed
   OPEN  power        0 of 1 items passed
   OPEN  goals        6 of 7 items passed
           fail bench_grant_rate_rate_limited_permille: 800 (at least 1000)
   FAIL  record       11 of 22 items passed
   SIGNOFF FAIL sqs (not signed off): 20 passed; failed: gatesim, routing, record; open: bench, coverage, mutants

The pin-edge keep-outs cleared the register file markers: the router left
3 markers, all M1 corner spacing away from the macros, against 2,756 in
signoff-full-3, and LVS and DRC (on the sampled windows) are clean. The
M6.W.2 markers of the old via stacks are gone. The gate-level failure is the
same mixed run that fails on the RTL, review row M3. The record fails
because runs/signoff.csv still holds signoff-full-3's figures.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-full-3 (4e176bb)
     - signoff-full-4 (432e1a6)
   * - cells synthesized
     - 45,489
     - 72,464
   * - grant rate, one queue in each of two classes
     - 16
     - 1,000
   * - grant rate, one queue alone
     - not measured
     - 500
   * - grant rate, all queues rate limited
     - 533
     - 800
   * - router markers
     - 2,756
     - 3
   * - DRC markers on the sampled windows
     - 87
     - 0
   * - LVS shorts
     - 9
     - 0
   * - clock insertion at SS, skew at SS
     - 267.2 ps, 28.9 ps
     - 304.4 ps, 26.5 ps
   * - macro clock lead at SS and FF
     - 15.2 ps, 13.4 ps
     - 10.3 ps, 14.1 ps
   * - hold buffers
     - 3.10%
     - 4.43%
   * - static drop, VDD and VSS (project's check)
     - 3.67%, 4.62% (sign-off)
     - 1.07%, 1.22%
   * - utilization routed, highest region density
     - 55.8%, 57.9%
     - 75.6%, 75.3%

Not run or not judged: the sign-off's power and drop checks, which stop on
the locked register file power of 0.0 mW (the project's drop check stands
in), coverage and mutants, which need every bench run to pass, and the
hand-off views, which were built and read back only on the layout of
signoff-full-3 (run handoff-readback).
