mutant-11-scan: the scan shift check on mutant 11
=================================================

Each event counter of the APB register block has its own clock gate, and the
gate's test enable is ``scan_en``. Mutant 11 of the sign-off's mutants check
inverts the test enable at pin SE of
``u_apb_regs.g_counter[0].u_counter_gate.u_cell``, the gate of the
DB_DROPPED counter. In functional mode that gate then stays open, and the
counter adds zero in every cycle without an event, so nothing changes at the
ports and the bench can't catch it (run function-5). In shift mode the same
fault closes the gate, and this run shows that the project's scan shift
check fails on it.

Mutant and build
----------------

The clock gate wrapper serves every gate of the design, so the mutant is
made where counter 0's gate is connected. The patch in
tests/cases/mutant_11/mutant_11.patch changes one line of the counter loop
in the register block, so that gate 0 takes ``!scan_en`` and the other four
counter gates keep ``scan_en``. It is applied to a copy of rtl/ in
build/mutant_11, and that copy goes through synthesis, floorplan and
placement with the design's own scripts. The scan flops are swapped after
the floorplan and the chains are stitched by location after the first global
placement, as for the design. In the mutant's placed netlist the scan enable
reaches SE of that cell through five inverters of its buffer tree, against
four in the unmutated netlist.

The unmutated design was built the same way from the same commit, through
placement in build/, and checked with ``make scan-shift``.

Result
------

The check fails on the mutant. Chains 0 and 1 never show the walking one,
and the coverage line fails:

::

   chain 0: FAIL, no walking one seen
   chain 1: FAIL, no walking one seen
   chain 2: length 1764, non-inverting, PASS
   ...
   chain 8: length 84, non-inverting, PASS
   coverage: 14193 of 14193 scan flops traced, 10666 shift, FAIL
   7 passed, 3 failed
   the scan shift check failed on mutant 11, as it must

With ``scan_en`` high the mutated gate sees SE low, and its enable is low too,
because no clear, no reset and no counted event comes during shift. The 32
flops of the counter then get no shift clock. In the mutant's placement they
are stitched into two chains: 7 near the end of chain 0 (positions 1707 to
1727 of 1764) and 25 near the start of chain 1 (positions 41 to 122 of
1763). The flop of ``event_count[0]``, which drives the gate's enable, lies
further down chain 1 (position 396), behind the stopped flops. In the
four-state simulation the counter flops start unknown and never get a known
clock edge, so both chain outputs stayed unknown for all 5,592 cycles of the
run. This count comes from a probe copy of the testbench outside the
repository that counted the unknown samples. With a known start state, the
counter flops would shift only in cycles in which ``event_count[0]`` holds a
one, so the chains would still not shift as traced. That last point is
reasoning and was not simulated.

.. list-table::
   :header-rows: 1

   * - figure
     - unmutated
     - mutant 11
   * - cells after synthesis
     - 75,248
     - 75,351
   * - placed area with macros (um2)
     - 18,227
     - 18,233
   * - worst slack at placement, setup and hold (ps)
     - +58.3, +7.1
     - +53.7, +4.1
   * - scan flops on the 9 chains, traced
     - 14,193 of 14,193
     - 14,193 of 14,193
   * - inverters from ``scan_en`` to SE of the counter 0 gate
     - 4
     - 5
   * - chains that shift
     - 9 of 9
     - 7 of 9 (chains 0 and 1 fail)
   * - scan flops that shift
     - 14,193
     - 10,666
   * - scan shift check
     - PASS, 10 passed, 0 failed
     - FAIL, 7 passed, 3 failed
   * - simulation time
     - 6 s
     - 74 s, and 156 s in the make target

Commands
--------

Every run was pinned to CPUs 12 to 14. The make target repeats the whole
mutant run, from the patch to the check, and passes only when the scan shift
check fails on a chain that doesn't shift. It took 5 min 41 s on a loaded
machine:

::

   make scan-shift-mutant-11 FLOW_THREADS=3 FLOW_CPUS=12-14 DFT_THREADS=3

The unmutated run:

::

   make place FLOW_THREADS=3 FLOW_CPUS=12-14
   make scan-shift FLOW_THREADS=3 FLOW_CPUS=12-14 DFT_THREADS=3

The mutant run by hand, as the target does it, with ``RTL_FILES`` set to
the files of design.json under build/mutant_11:

::

   cp -r rtl build/mutant_11/rtl
   patch -d build/mutant_11 -p1 < tests/cases/mutant_11/mutant_11.patch
   make build/mutant_11/place/placed.odb RTL_FILES="..." \
     SYNTH_DIR=build/mutant_11/synth FLOORPLAN_DB=build/mutant_11/flow/floorplan \
     PLACED_DB=build/mutant_11/place/placed FLOW_THREADS=3 FLOW_CPUS=12-14
   make scan-shift PLACED_DB=build/mutant_11/place/placed \
     SCAN_NETLIST=build/mutant_11/place/placed.v SCAN_DIR=build/mutant_11/scan \
     FLOW_THREADS=3 FLOW_CPUS=12-14 DFT_THREADS=3

Not run
-------

The sign-off's mutants check was not run again. It runs the bench only, so
it will still report mutant 11 as a survivor. The new target is not part of
``make test`` or ``make ci-flow``. The mutant was taken through placement
only, with no clock tree or routing, and no equivalence proof was run on it.

A trial with the simulator's two-state start (all zeros, and random with
seeds 1 and 2) failed every chain of the mutant, the seven that pass in
four states included. The testbench finds the walking one as the single
known bit of minority value in the first segment, so it needs the chains to
start unknown, and the unmutated netlist, started at all zeros, ran past
the time limit of 600 s. These trials therefore say nothing about the mutant and are
not counted.
