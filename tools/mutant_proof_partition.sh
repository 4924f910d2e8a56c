#!/bin/bash
set -euo pipefail

number=$1
work=${2:-build/mutants/subarray_$number}

# edits of the sign-off draw, and of one caught mutant as a control
case $number in
    5)
        file=rtl/lane_input.sv
        original="end else if (block_phase != '1) begin"
        mutated="end else if (block_phase != 14'h2FFF) begin"
        ;;
    105)
        file=rtl/eigen_tracker.sv
        original="assign vector_restart = scale_step && magnitude_zero;"
        mutated="assign vector_restart = !scale_step && magnitude_zero;"
        ;;
    110)
        file=rtl/eigen_tracker.sv
        original="control_pipe[i] <= control_pipe[i - 1];"
        mutated="control_pipe[i] <= control_pipe[i - 1];
        if (i == 4) control_pipe[i].valid <= 1'b1;"
        ;;
    101)
        file=rtl/lane_input.sv
        original="started <= started || pilot_block_start;"
        mutated="started <= 1'b1 || pilot_block_start;"
        ;;
    *)
        echo "no edit known for mutant $number" >&2
        exit 4
        ;;
esac

rm -rf "$work"
mkdir -p "$work/in" "$work/design" "$work/mutant/rtl"

# mutant copy of the RTL, the edit made exactly once
files=$(jq -r '.files[]' designs/subarray.json)
cp $files "$work/mutant/rtl/"
ORIGINAL=$original MUTATED=$mutated python3 -c '
import os, sys
path = sys.argv[1]
text = open(path).read()
count = text.count(os.environ["ORIGINAL"])
if count != 1:
    sys.exit(f"the edit matches {count} places of {path}")
open(path, "w").write(text.replace(os.environ["ORIGINAL"], os.environ["MUTATED"]))
' "$work/mutant/$file"
diff "$file" "$work/mutant/$file" > "$work/in/edit.diff" && { echo "edit of mutant $number changed nothing" >&2; exit 4; }

# both designs synthesized as the flow does, so that registers keep their names
sdc=$(jq -r '.flow.sdc | join(" ")' designs/subarray.json)
gatesyn tools/synth.tcl subarray "$work/design" "$sdc" "$(paste -sd' ' <<< "$files")" "" \
    > "$work/design_synth.log" 2>&1
gatesyn tools/synth.tcl subarray "$work/mutant" "$sdc" "$(sed "s|^rtl/|$work/mutant/rtl/|" <<< "$files" | paste -sd' ')" "" \
    > "$work/mutant_synth.log" 2>&1
cp "$work/design/synth.v" "$work/in/design.v"
cp "$work/mutant/synth.v" "$work/in/mutant.v"

# both designs from the same reset, registers free
{
    echo "input_paths:"
    echo "  - 'in/design.v'"
    echo "  - 'in/mutant.v'"
    echo "verilog_design1_top: 'subarray'"
    echo "verilog_design2_top: 'subarray'"
    echo "liberty_files: [$(paste -sd, build/tech/lib_slow.list)]"
    echo "mode: reset"
    echo "registers: free"
    echo "reset: {rst_n: 0}"
    echo "reset_cycles: 2"
    echo "golden_x: free"
    echo "clock: [clk_core]"
    echo "constants: {scan_en: 0, scan_mode: 0}"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
    echo "threads: 4"
    echo "budget_wall_s: ${BUDGET_SECONDS:-3600}"
} > "$work/job.yaml"

# the checker refuses paths through links and inputs beside the job
cd "$(realpath "$work")"
eqcheck --config job.yaml
