#!/usr/bin/env bash
set -euo pipefail

# Arguments: the placement stage's netlist, the final netlist, work folder. Environment: SLOW_LIB, SRAM_LIB.
# Proves the final netlist equal to the placement stage's, register by register (strict mode, registers paired).
# The clock tree stage copies clock gates, and the copies are taken to power up in the state of their original
# (cloned_gates: allow); after the first low phase of the clock every copy holds its original's enable anyway.
# Setup repair may rebuild the logic in front of a gate so that its copies take their enable from a second driver
# of the same function. The checker then pairs no copy at all, so each gate is read as the enable of its registers
# (clock_gates: as_enables).
# Only exit status 0 is a proof.
placed=$(realpath "$1")
final=$(realpath "$2")
work=$3
slow_lib=$(realpath "$SLOW_LIB")
sram_lib=$(realpath "$SRAM_LIB")

rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")
cp "$placed" "$work/in/placed.v"
cp "$final" "$work/in/final.v"

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/placed.v']
  - ['in/final.v']
verilog_design1_top: 'angklung_edi'
verilog_design2_top: 'angklung_edi'
liberty_files: ['$slow_lib', '$sram_lib']
mode: strict
registers: paired
cloned_gates: allow
clock_gates: as_enables
clock: ['clk_core']
constants: {test_mode: 0, scan_en: 0}
control_rule: off
threads: 8
budget_wall_s: 2400
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -h "Verdict" run.log || echo "layout equivalence: no verdict line in $work/run.log"
exit $status
