#!/bin/bash
# usage: tools/mutant_proof.sh NUMBER MODULE WORK
set -euo pipefail

number=$1
top=$2
work=$3

# the mutant's edit, as sign-off draws it
case $number in
    107) edit="s/write_pending\[LANE\] \&\& write_bank\[LANE\] == 2'(b)/write_pending[LANE] \&\& ((b == 3) || write_bank[LANE] == 2'(b))/" ;;
    108) edit="s/write_pending\[LANE\] \&\& write_bank\[LANE\] == 2'(b)/((b == 3) || write_pending[LANE]) \&\& write_bank[LANE] == 2'(b)/" ;;
    *) echo "no edit for mutant $number" >&2; exit 2 ;;
esac

lib=$(head -1 build/tech/lib_slow.list)
rtl=$(jq -r '.files[]' designs/subarray.json | grep -v '^rtl/history_bank.sv$')
model=tests/mutants/sram_model.v

rm -rf "$work"
mkdir -p "$work/in" "$work/mutant"

# mutant copy of the memory wrapper
for file in $rtl; do
    cp "$file" "$work/mutant/"
done
sed -i "$edit" "$work/mutant/history_memory.sv"
if cmp -s rtl/history_memory.sv "$work/mutant/history_memory.sv"; then
    echo "mutant $number: the edit matched nothing" >&2
    exit 2
fi
diff rtl/history_memory.sv "$work/mutant/history_memory.sv" > "$work/mutant.diff" || true
mutant_files=$(for file in $rtl; do echo "$work/mutant/$(basename "$file")"; done)

# golden as the RTL's word-level reference, the mutant synthesized; both hold the memory model
gatesyn ref --top "$top" --lib "$lib" --findings "$work/in/findings.txt" -o "$work/in/golden.v" \
    $model rtl/history_bank.sv $rtl > "$work/reference.log" 2>&1
gatesyn --top "$top" --lib "$lib" --threads 4 --same-polarity -o "$work/in/mutant.v" \
    $model rtl/history_bank.sv $mutant_files > "$work/synthesis.log" 2>&1

{
    echo "input_paths:"
    echo "  - ['in/golden.v', 'in/golden.v.boxes']"
    echo "  - ['in/mutant.v', 'in/golden.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: ['$lib']"
    echo "mode: reset"
    echo "reset: {rst_n: 0}"
    echo "reset_cycles: 2"
    echo "coarse_cells: true"
    echo "clock: [$( [ "$top" = subarray ] && echo clk_core || echo clk )]"
    echo "constants: {$( [ "$top" = subarray ] && echo "scan_en: 0" || echo "test_enable: 0" )}"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
    echo "trace_vcd: 'difference.vcd'"
    echo "threads: 3"
    echo "budget_wall_s: ${BUDGET:-1800}"
} > "$work/job.yaml"

# the checker refuses paths through links and inputs beside the job
cd "$(realpath "$work")"
eqcheck --config job.yaml
