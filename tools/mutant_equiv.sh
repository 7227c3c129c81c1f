#!/usr/bin/env bash
set -euo pipefail

# Arguments: [--expect-difference] work folder, mutant numbers, RTL files. Environment: SLOW_LIB, SRAM_LIB.
# Each mutant is tests/cases/mutants/NUMBER.patch. Only exit status 0 of eqcheck is a proof.
expect=equivalent
if [ "$1" = "--expect-difference" ]; then
  expect=difference
  shift
fi
work=$1
mutants=$2
shift 2
rtl_files=("$@")

root=$(realpath "$(dirname "$0")/..")
cases=$root/tests/cases/mutants
slow_lib=$(realpath "$SLOW_LIB")
sram_lib=$(realpath "$SRAM_LIB")
budget=${MUTANT_EQUIV_BUDGET_S:-1800}

rm -rf "$work"
mkdir -p "$work"
work=$(realpath "$work")

# UNITS
# The line buffer mutants are judged with the units around them as boxes, compared at their pins. The column
# mutant of the diagonal buffer changes the macro address, so that unit is judged with the macros as word memories.
units_behind="edi_cov_accum edi_solve_dispatch edi_blend edi_weight_apply edi_out_reorder edi_polyphase edi_diag_buffer"
units_around="$units_behind edi_axis_tx edi_axis_rx edi_config"

# Two copies of the RTL: as given, and with the patch applied
copy_rtl() {
  mkdir -p "$1/rtl"
  for file in "${rtl_files[@]}"; do
    cp "$file" "$1/rtl/"
  done
}

source_list() {
  for file in "${rtl_files[@]}"; do
    printf 'rtl/%s ' "$(basename "$file")"
  done
}

# Address relabelling of the diagonal buffer: the mutant keeps word a of each macro at a ^ 8 for even a, and its
# column register holds the column with bit 3 xor bit 0.
write_relabel_hints() {
  {
    echo "chain"
    echo "link A B"
    printf 'word column ='
    for bit in 9 8 7 6 5 4 3 2 1 0; do printf ' A:column[%d]' $bit; done
    echo
    echo "word column0 = A:column[0]"
    printf 'word stored ='
    for bit in 9 8 7 6 5 4 3 2 1 0; do printf ' B:column_q[%d]' $bit; done
    echo
    echo "map stored = column ^ (column0 ? 10'd8 : 10'd0)"
    for macro in u_low u_high; do
      for ((address = 0; address < 512; address++)); do
        relabelled=$(( address & 1 ? address : address ^ 8 ))
        printf 'word %s_a%d =' $macro $address
        for ((bit = 29; bit >= 0; bit--)); do printf ' A:%s.u_macro.words[%d][%d]' $macro $address $bit; done
        echo
        printf 'word %s_b%d =' $macro $address
        for ((bit = 29; bit >= 0; bit--)); do printf ' B:%s.u_macro.words[%d][%d]' $macro $relabelled $bit; done
        echo
        echo "map ${macro}_b$address = ${macro}_a$address"
      done
    done
  } > "$1"
}

proved=0
missed=0
for number in $mutants; do
  patch_file=$cases/$number.patch
  if [ ! -f "$patch_file" ]; then
    echo "mutant $number: no patch $patch_file"
    missed=$((missed + 1))
    continue
  fi

  case $number in
    91) unit=top; boxes=$units_behind ;;
    94) unit=top; boxes=$units_around ;;
    106 | 2) unit=diag; boxes="" ;;
    *) echo "mutant $number: no unit is set for it"; missed=$((missed + 1)); continue ;;
  esac

  run=$work/$number
  mkdir -p "$run/in"
  copy_rtl "$run/golden"
  copy_rtl "$run/mutant"
  patch -s -p1 -d "$run/mutant" < "$patch_file"
  sources=$(source_list)

  # REFERENCE AND MUTANT NETLIST
  if [ $unit = top ]; then
    top=angklung_edi
    libraries="'$slow_lib', '$sram_lib'"
    box_flags=""
    box_options=""
    for box in $boxes; do
      box_flags="$box_flags --blackbox $box"
      box_options="$box_options -blackbox $box"
    done
    (cd "$run/golden" && gatesyn ref --top $top --lib "$slow_lib" --lib "$sram_lib" --remove-port scan_out $box_flags \
      -o "$run/in/ref.v" --findings "$run/in/findings.txt" $sources) > "$run/ref.log" 2>&1 || true
    read_libraries="read_liberty $slow_lib
read_liberty $sram_lib"
    memory_limit=""
    clock=clk_core
    constants="{test_mode: 0, scan_en: 0}"
  else
    top=edi_diag_buffer
    libraries="'$slow_lib'"
    box_options=""
    sources="$sources $cases/sram_memory.sv"
    (cd "$run/golden" && gatesyn ref --top $top --lib "$slow_lib" \
      -o "$run/in/ref.v" --findings "$run/in/findings.txt" $sources) > "$run/ref.log" 2>&1 || true
    read_libraries="read_liberty $slow_lib"
    memory_limit="set_memory_limit 20000"
    clock=clk
    constants="{scan_en: 0}"
  fi

  cat > "$run/synth.tcl" <<TCL
set_thread_count 4
$read_libraries
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
$memory_limit
read_rtl -top $top $box_options $sources
link_design $top
synthesize -goal area -stages $run/in/stages
write_netlist $run/in/net_full.v
TCL
  (cd "$run/mutant" && gatesyn "$run/synth.tcl") > "$run/synth.log" 2>&1 || true
  if [ ! -s "$run/in/ref.v" ] || [ ! -s "$run/in/net_full.v" ]; then
    echo "mutant $number: no reference or no mutant netlist, see $run/ref.log and $run/synth.log"
    missed=$((missed + 1))
    continue
  fi
  if [ $unit = top ]; then
    python3 "$root/scripts/strip_ports.py" "$run/in/net_full.v" "$run/in/net.v" --top $top --port scan_out
    rm "$run/in/net_full.v"
  else
    mv "$run/in/net_full.v" "$run/in/net.v"
  fi

  hints="'in/stages'"
  if [ "$number" = 106 ]; then
    write_relabel_hints "$run/in/relabel.lec"
    hints="$hints, 'in/relabel.lec'"
  fi

  # PROOF FROM RESET
  # race: hold takes the reset release as settled at the clock edge, which the recovery and removal checks of
  # sign-off cover. Without it a release edge may split a counter from its decode and no relation is found.
  cat > "$run/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$libraries]
mode: reset
reset: {rst_n: 0}
reset_cycles: 2
golden_x: free
coarse_cells: true
clock: ['$clock']
constants: $constants
control_rule: off
race: hold
hints: [$hints]
threads: 4
budget_wall_s: $budget
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

  status=0
  (cd "$run" && eqcheck --config job.yaml > run.log 2>&1) || status=$?
  verdict=$(grep -h "Verdict" "$run/run.log" | sed 's/.*Verdict: //' || true)
  if [ -z "$verdict" ]; then
    verdict="no verdict line in $run/run.log"
  fi
  echo "mutant $number: $verdict"

  if [ $expect = equivalent ] && [ $status -eq 0 ]; then
    proved=$((proved + 1))
  elif [ $expect = difference ] && [ $status -eq 1 ]; then
    proved=$((proved + 1))
  else
    missed=$((missed + 1))
  fi
done

if [ $expect = equivalent ]; then
  echo "mutant-equiv: $proved proved, $missed not proved"
else
  echo "mutant-equiv: $proved refuted as they must be, $missed not refuted"
fi
[ $missed -eq 0 ] && [ $proved -gt 0 ]
