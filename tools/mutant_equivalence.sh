#!/bin/bash
# Timing wheel mutant proof
#
# Proves that the timing wheel with lookup_partner[0] cleared on every drain start, as the sign-off's mutant of
# the drain_start branch does, is equal at its outputs to the RTL. The checker compares a synthesized netlist with
# a reference, so the mutated copy is synthesized and the RTL is the reference.
# Usage: tools/mutant_equivalence.sh OUT_DIR [THREADS] [CPUS]

set -euo pipefail

out_dir=$(realpath -m "${1:?usage: tools/mutant_equivalence.sh OUT_DIR [THREADS] [CPUS]}")
threads=${2:-2}
cpus=${3:-0-$((threads - 1))}
root=$(pwd)
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

rm -rf "$out_dir"
mkdir -p "$out_dir/in" "$out_dir/mutated"

# mutate the copy
echo "mutating rtl/timing_wheel.sv"
awk '
  /^    if \(drain_start\) begin$/ { in_branch = 1 }
  { print }
  in_branch && /lookup_walker <= start_walker;/ { print "      lookup_partner[0] <= 1'"'"'b0;"; in_branch = 0; done++ }
  END { if (done != 1) exit 1 }
' rtl/timing_wheel.sv > "$out_dir/mutated/timing_wheel.sv"
diff rtl/timing_wheel.sv "$out_dir/mutated/timing_wheel.sv" | tee "$out_dir/mutation.diff" || true

libs=$(ls "$lib_dir"/asap7sc7p5t_*_LVT_SS_nldm_2*.lib* | sort; ls "$lib_dir"/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib* | sort;
       echo "$lib_dir/fakeregfile_128x64.lib")
common="$root/rtl/sqs_pkg.sv $root/rtl/sqs_sram_128x64.sv $root/rtl/sqs_clock_gate.sv"

# write the reference of the RTL
echo "reference of the timing wheel"
taskset -c "$cpus" gatesyn ref --top timing_wheel $(printf -- '--lib %s ' $libs) -o "$out_dir/in/reference.v" \
  --findings "$out_dir/in/findings.txt" $common "$root/rtl/timing_wheel.sv" > "$out_dir/reference.log" 2>&1

# synthesize the mutated copy
echo "synthesis of the mutated timing wheel"
echo "create_clock -name clk -period 1.111 [get_ports clk]" > "$out_dir/timing_wheel.sdc"
printf '%s\n' $common "$out_dir/mutated/timing_wheel.sv" > "$out_dir/files.f"
SYNTH_TOP=timing_wheel SYNTH_DIR="$out_dir/synth" SYNTH_FILES="$out_dir/files.f" SYNTH_SDC="$out_dir/timing_wheel.sdc" \
  SYNTH_PARAMS="" SYNTH_THREADS="$threads" \
  taskset -c "$cpus" gatesyn tools/synth.tcl > "$out_dir/synth.log" 2>&1
cp "$out_dir/synth/timing_wheel.v" "$out_dir/in/netlist.v"
cp -r "$out_dir/synth/stages" "$out_dir/in/stages"

# Start both from the reset, with the registers that no reset sets powered up alike, since the mutant differs
# from the RTL in such a register.
{
  echo "input_paths:"
  echo "  - ['in/reference.v', 'in/reference.v.boxes']"
  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"
  echo "verilog_design1_top: 'timing_wheel'"
  echo "verilog_design2_top: 'timing_wheel'"
  echo "liberty_files: [$(printf "'%s', " $libs | sed 's/, $//')]"
  echo "mode: reset"
  echo "reset: {rst_n: 0}"
  echo "reset_cycles: 2"
  echo "unset_registers: coupled"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: ['clk']"
  echo "hints: ['in/stages']"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
  echo "threads: $threads"
  echo "budget_wall_s: 1200"
} > "$out_dir/job.yaml"

# prove; only exit 0 passes
echo "equivalence of the mutated timing wheel with the RTL"
cd "$out_dir"
status=0
taskset -c "$cpus" eqcheck --config job.yaml > check.log 2>&1 || status=$?
grep -E 'Verdict|diagnosis' check.log || true
echo "exit $status"
exit "$status"
