flow-prep: layout flow of release 2.0 on the charge age sources
================================================================

Run flow-prep built the layout from the sources that hold the charge age
rule (commit 344ba62 and the flow commits after it, up to 10566d1), with
``make gds``, ``make handoff handoff-readback`` and ``make layout-checks`` at
eight threads on eight cores, and then ran
``signoff run signoff/sqs.toml --only timing,layout --out build/signoff/prep``.
The die outline (234.738 x 148.230 um) and the pin positions are those of
release 1.2. Synthesis gave 75,570 cells, 14,317 of them registers.

Changes
-------

Spare cells. 768 spare cells (1.0% of the synthesized cells) stand in 96
clusters on a 12 x 8 grid, each with an inverter, a buffer, NAND2, NOR2,
AOI21, OAI21, an AO22 as the two-input mux (ASAP7 has no mux cell) and an
SDFH scan flop, every input and the flop's clock tied low by the cluster's
TIELO. They go in after scan stitching, are locked after legalization and
kept from every repair. Each stage checks that every cluster is whole, and
every stage from placement to the ECO printed
``spare cells: 768 in 96 clusters, each whole, locked and kept``. The
placed proof against the synthesized netlist passed with the job unchanged.
The checker drops the spares as unused logic and leaves the 96 spare flops
unpaired. The tree builder took the tied flops without complaint.

Hold margin. Release 1.2 ended with the flow's hold at 8.3 ps at FF in both
modes, because hold was repaired to exactly 10 ps before routing and the ECO
stage ran only on a negative slack. Hold repair now aims 3 ps past the
margin, and the ECO stage repairs whenever an endpoint of any scene is under
10 ps and fails if one is left::

   hold at fast_func: worst 8.30 ps, 15 endpoints under the 10 ps margin (worst u_grant_arb.entry[171]$_DFFE_PP_/SI at 8.30 ps)
   ECO added 1469 instances, moved 3 and reroutes 2939 nets
   hold at fast_func: worst 11.58 ps, 0 endpoints under the 10 ps margin
   hold at fast_shift: worst 11.58 ps, 0 endpoints under the 10 ps margin

Port-path transitions. After each repair_design, drivers on the paths from
the data and reset inputs and to the outputs are sized up until their loads
see at most 40 ps at SS, and a gate with no stronger size gets a buffer. At
the ECO stage 241 of about 2,000 such nets were still over 40 ps, most of
them on full adders and ``OAI22x1``, which have no larger size.

Hand-off views. flow/sqs/handoff.tcl already wrote each corner's timing
model in a session of its own, from constraints without driving cells. It
now stops if a session holds another corner's cells or if the model's
constraints still set a driving cell (FLW-0044 on a bad copy).

Insertion table. doc/insertion_table_release_1_2.rst keeps release 1.2's
table, and doc/insertion_table.rst now gives this run's figures with
release 1.2's beside them and a change column.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release-1.2 (ECO layout)
     - flow-prep
   * - cells after synthesis
     - 75,548
     - 75,570
   * - spare cells
     - none
     - 768 in 96 clusters, 96 tie cells, 103.6 um2 (0.31% of the core)
   * - utilization after routing, highest region density
     - 57.7%, 59.2%
     - 58.8%, 58.5%
   * - setup WNS at SS, func and shift (flow's timer, extracted)
     - +12.75 ps, +4,643.7 ps
     - -18.13 ps, +4,716.6 ps
   * - hold WNS at FF, func and shift (flow's timer, extracted)
     - +8.29 ps, +8.29 ps
     - +11.58 ps, +11.58 ps
   * - setup WNS at SS, func (sign-off), between registers
     - +3.3 ps, +63.4 ps
     - -11.2 ps (``rst_n`` to ``cpl_ready``), +65.5 ps
   * - setup WNS at SS, shift (sign-off)
     - +4,646.3 ps
     - +4,718.6 ps
   * - hold WNS at FF, func and shift (sign-off)
     - +7.4 ps, +7.4 ps
     - +10.8 ps, +10.8 ps
   * - ``clk`` insertion at SS (late max), skew at SS and FF
     - 318.7 ps, 30.0 and 28.3 ps
     - 326.3 ps, 29.5 and 18.7 ps
   * - register file clock lead at SS and FF
     - 9.8 ps, 8.3 ps
     - 10.4 ps, 6.8 ps
   * - hold buffers
     - 4.93%
     - 6.05% (9,652 buffers)
   * - router markers
     - 0
     - 0 (global route overflow 159, no edge short of tracks)
   * - hand-off read-back misses (2 ps), open timer
     - 8 of 24, at most 5.47 ps
     - 8 of 24, at most 8.79 ps
   * - hand-off read-back misses, router's timer
     - 0 of 24
     - 0 of 24

The clock figures are read with the sign-off run's extraction
(``make layout-checks CLOCK_PARASITICS=spef SIGNOFF_OUT=build/signoff/prep``),
as release 1.2's were. With the flow's own extraction, which lacks the via
resistances, the same check read 227.3 ps of insertion at SS and a register
file lead of 16.6 ps, over the 15 ps limit; that figure is not the one of
record.

What failed
-----------

Sign-off setup at SS. The ``slack`` check fails on one endpoint::

   fail output_setup/func/SS: -0.011215 ns (at least 0), rst_n to cpl_ready; 1 of 78 endpoints miss, by 0.01121 ns in all

The reset reaches ``cpl_ready`` through the synchronizer's test bypass, the
reset buffer tree and a NOR2, about 195 ps, and its input delay counts from
the mean clock arrival at the registers. That arrival is 7 to 14 ps later
than in release 1.2 (doc/insertion_table.rst), and the flow's ECO stage did
not gain back the difference (-18.12 ps at SS before and after it). The same
path was the worst in release 1.2, at +3.3 ps. It is not fixed here.

Hand-off read-back. The port-path transitions are lower, but 8 of the 24
comparisons still miss the 2 ps tolerance, all with the model pessimistic,
the same eight as in release 1.2::

   FAIL SS grant setup: model 0.77, block 5.74, difference -4.97 ps
   FAIL SS reset setup: model 461.32, block 470.11, difference -8.79 ps
   FAIL FF reset setup: model 718.29, block 723.39, difference -5.10 ps

On the routed block of this run the grant setup path, from the core reset
synchronizer through the reset tree to ``gnt_valid``, has no load transition
over 36 ps in the open timer but one of 62.7 ps at the end of a long wire
(an ``INVx13`` output at 31.0 ps). The reset setup path crosses 20 gates and
misses by 8.8 ps. The difference grows with the number of stages and is not
explained by slow cell input transitions alone. The wire delay and slew
degradation of the two timers are the next suspect; this was not checked.
Against the router's timer all 24 comparisons pass, as before. The limit of
40 ps is kept in the flow, since it removed the slow gate transitions that
were seen, but it did not reach the aim of this step.

The sign-off run gave::

   SIGNOFF FAIL sqs (not signed off): 13 passed; failed: slack; not applicable: antenna; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, drc, lvs, rebuilt, levels, goals, faults, record

``placement``, ``macros``, ``grid``, ``routing`` (0 router violations),
``power`` (173.9 mW), ``ir`` (1.03%), ``electrical``, ``parasitics``,
``corners``, ``clocks``, ``sdc``, ``constrained`` and ``exceptions`` passed,
so the unclocked spare flops and their tied inputs left ``constrained`` and
``clocks`` clean. ``make flow-check`` passed on the placement of this run,
with 0 cells in a macro halo, and ``make scan-shift`` shifted all 14,313
scan flops through the nine chains, with the 96 spare flops left out.

Not run or not checked: the sign-off groups ``logic`` (structure, crossings,
equivalence of the final netlist), ``function`` and ``decks`` were not run on
this layout, so whether the spare cells' constant outputs, open outputs and unclocked
flops upset ``structure`` or ``crossings`` is not shown here. The proof of
the routed netlist and the gate-level bench were not run either.
