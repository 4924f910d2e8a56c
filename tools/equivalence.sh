#!/bin/bash
set -euo pipefail

level=$1
netlist=$2
work=$3
blackboxes=$4
top=$(jq -r .top "designs/$level.json")

rm -rf "$work"
mkdir -p "$work/in"

# reference from the RTL, scan outputs left out
options=()
for module in $blackboxes; do
    options+=(--blackbox "$module")
done
gatesyn ref --top "$top" $(sed 's/^/--lib /' build/tech/lib_slow.list) "${options[@]}" \
    --remove-port scan_out --findings "$work/in/findings.txt" -o "$work/in/reference.v" \
    $(jq -r '.files[]' "designs/$level.json")

# netlist copy, its scan outputs turned into wires
sed -z -e 's/,\s*scan_out\s*)/)/' -e 's/output\(\s*\[[0-9]*:0\]\s*scan_out;\)/wire\1/' "$netlist" > "$work/in/netlist.v"

# job
clocks=$(jq -r '[.clocks[].port] | join(", ")' "designs/$level.json")
{
    echo "input_paths:"
    echo "  - ['in/reference.v', 'in/reference.v.boxes']"
    echo "  - ['in/netlist.v', 'in/reference.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [$(paste -sd, build/tech/lib_slow.list)]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: [$clocks]"
    if [[ $clocks == *,* ]]; then
        echo "control_rule: off"
    fi
    echo "constants: {scan_en: 0}"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
    echo "threads: 4"
    echo "budget_wall_s: 1800"
} > "$work/job.yaml"

# the checker refuses paths through links and inputs beside the job
cd "$(realpath "$work")"
eqcheck --config job.yaml
