#!/bin/bash
# usage: tests/mutants/prove.sh NAME [WORK]
set -euo pipefail

name=$1
work=${2:-build/mutants/$name}
here=$(pwd)

# each proof: its harness, the RTL it reads, and the mutant's edits as
# file, original text and mutated text, each text found exactly once
edits=()
engines="abc pdr"
depth=""
observed=""
case $name in
    cfg_gate)
        top=regs_proof
        rtl="rtl/rx_pkg.sv rtl/clock_gate.sv rtl/subarray_regs.sv rtl/revision_cells.sv rtl/core_regs.sv"
        edits+=("rtl/core_regs.sv"$'\t'".enable(partition_access),"$'\t'".enable(1'b1),")
        ;;
    cfg_wdata_25)
        top=regs_proof
        rtl="rtl/rx_pkg.sv rtl/clock_gate.sv rtl/subarray_regs.sv rtl/revision_cells.sv rtl/core_regs.sv"
        edits+=("rtl/core_regs.sv"$'\t'"cfg_wdata <= '0;"$'\t'"cfg_wdata <= 32'h0200_0000;")
        edits+=("rtl/core_regs.sv"$'\t'"cfg_wdata <= write_data;"$'\t'"cfg_wdata <= write_data | 32'h0200_0000;")
        ;;
    cfg_wdata_0)
        top=regs_proof
        rtl="rtl/rx_pkg.sv rtl/clock_gate.sv rtl/subarray_regs.sv rtl/revision_cells.sv rtl/core_regs.sv"
        edits+=("rtl/core_regs.sv"$'\t'"cfg_wdata <= '0;"$'\t'"cfg_wdata <= 32'h0000_0001;")
        edits+=("rtl/core_regs.sv"$'\t'"cfg_wdata <= write_data;"$'\t'"cfg_wdata <= write_data | 32'h0000_0001;")
        ;;
    block_phase)
        top=phase_proof
        rtl="rtl/rx_pkg.sv rtl/clock_gate.sv rtl/lane_input.sv rtl/complex_mac.sv rtl/eigen_tracker.sv"
        edits+=("rtl/lane_input.sv"$'\t'"end else if (block_phase != '1) begin"$'\t'"end else if (block_phase != 14'h2FFF) begin")
        ;;
    block_phase_7)
        top=phase_proof
        rtl="rtl/rx_pkg.sv rtl/clock_gate.sv rtl/lane_input.sv rtl/complex_mac.sv rtl/eigen_tracker.sv"
        edits+=("rtl/lane_input.sv"$'\t'"end else if (block_phase != '1) begin"$'\t'"end else if (block_phase != 14'h0007) begin")
        ;;
    control_valid)
        top=tracker_proof
        rtl="rtl/rx_pkg.sv rtl/clock_gate.sv rtl/complex_mac.sv rtl/eigen_tracker.sv"
        edits+=("rtl/eigen_tracker.sv"$'\t'"control_pipe[i] <= control_pipe[i - 1];"$'\t'"control_pipe[i] <= control_pipe[i - 1]; if (i == 4) control_pipe[i].valid <= 1'b1;")
        ;;
    control_valid_induction)
        top=tracker_proof
        rtl="rtl/rx_pkg.sv rtl/clock_gate.sv rtl/complex_mac.sv rtl/eigen_tracker.sv"
        edits+=("rtl/eigen_tracker.sv"$'\t'"control_pipe[i] <= control_pipe[i - 1];"$'\t'"control_pipe[i] <= control_pipe[i - 1]; if (i == 4) control_pipe[i].valid <= 1'b1;")
        engines="smtbmc z3"
        depth=24
        ;;
    # proofs on the design alone, of the conditions that mask mutant 107
    bank_write|bank_read|beat_order)
        top=${name}_proof
        rtl="rtl/rx_pkg.sv rtl/clock_gate.sv rtl/history_bank.sv rtl/history_memory.sv rtl/lane_input.sv rtl/despreader.sv rtl/pilot_correlator.sv rtl/complex_mac.sv rtl/eigen_tracker.sv rtl/timebase.sv rtl/pilot_codegen.sv"
        observed=design
        ;;
    write_order_reversed)
        top=bank_write_proof
        rtl="rtl/rx_pkg.sv rtl/clock_gate.sv rtl/history_bank.sv rtl/history_memory.sv rtl/lane_input.sv rtl/despreader.sv rtl/pilot_correlator.sv"
        observed=design
        edits+=("rtl/pilot_correlator.sv"$'\t'"assign write_beat = first_frame ? despread_beat : '0;"$'\t'"assign write_beat = first_frame ? 3'd7 - despread_beat : '0;")
        ;;
    beat_skip)
        top=beat_order_proof
        rtl="rtl/rx_pkg.sv rtl/clock_gate.sv rtl/timebase.sv rtl/pilot_codegen.sv"
        observed=design
        edits+=("rtl/timebase.sv"$'\t'"assign beat_next = beat + 1'b1;"$'\t'"assign beat_next = beat + 2'd2;")
        ;;
    *)
        echo "no proof named $name" >&2
        exit 4
        ;;
esac

rm -rf "$work"
mkdir -p "$work/design" "$work/mutant"
work=$(realpath "$work")
cp $rtl "$work/design/"
cp $rtl "$work/mutant/"
design_files=$(for file in $rtl; do echo "$work/design/$(basename "$file")"; done | paste -sd' ')

# mutant copy with every module renamed, so that both copies elaborate together
modules=$(grep -ho '^module [a-z_0-9]*' $rtl | cut -d' ' -f2 | paste -sd' ')
for edit in "${edits[@]}"; do
    IFS=$'\t' read -r file original mutated <<< "$edit"
    ORIGINAL=$original MUTATED=$mutated python3 - "$work/${observed:-mutant}/$(basename "$file")" <<'PYTHON'
import os, sys
path = sys.argv[1]
text = open(path).read()
count = text.count(os.environ["ORIGINAL"])
if count != 1:
    sys.exit(f"the edit matches {count} places of {path}")
open(path, "w").write(text.replace(os.environ["ORIGINAL"], os.environ["MUTATED"]))
PYTHON
done
# an observed proof reads the design alone, with a probe's edits if any
if [ -n "$observed" ]; then
    mutant_files=""
    rm -r "$work/mutant"
else
    (cd "$work" && diff -r design mutant > edit.diff) && { echo "the edits of $name changed nothing" >&2; exit 4; }
    MODULES=$modules python3 - "$work"/mutant/*.sv <<'PYTHON'
import os, re, sys
pattern = re.compile(r"\b(" + "|".join(os.environ["MODULES"].split()) + r")\b(?=\s+(u_|#|\())")
for path in sys.argv[1:]:
    text = open(path).read()
    text = re.sub(r"^module (\w+)", r"module \1_mutant", text, flags=re.M)
    text = pattern.sub(r"\1_mutant", text)
    open(path, "w").write(text)
PYTHON
    rm "$work/mutant/rx_pkg.sv"
    mutant_files=$(ls "$work"/mutant/*.sv | paste -sd' ')
fi

# from a reset, both copies' ports equal in every cycle
cat > "$work/proof.sby" <<SBY
[options]
mode prove
multiclock on
${depth:+depth $depth}

[engines]
$engines

[script]
read_verilog -formal $here/tests/mutants/clock_toggles.v
read_slang --top $top --ignore-assertions=false -I $here/tests/mutants $here/tests/mutants/sram_model.v $here/tests/mutants/gate_cell_model.sv $design_files $mutant_files $here/tests/mutants/$top.sv
prep -top $top
flatten

SBY

cd "$work"
timeout "${PROOF_SECONDS:-1800}" sby -f proof.sby > sby.log 2>&1 || true
tail -3 sby.log
grep -q "DONE (PASS" sby.log
