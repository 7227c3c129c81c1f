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
# The line buffer mutants are judged with the units around them as boxes, compared at their pins. Mutant 91 keeps
# the receiver and the configuration unit, since their FIFO and frame queue decide what reaches the line buffer. The
# column mutant of the diagonal buffer changes the macro address, so that unit is judged with the macros as word
# memories. The saturation mutant of a solver lane is judged on the lane module, of which each lane is an instance.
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

# Token invariant of the line buffer mutant 91, which can only differ where an end-of-frame token reaches the line
# buffer in the middle of a line or between frames. The hints state that each token in the receiver FIFO closes a
# whole number of lines at its frame's width, counted from the line buffer's column for the frame being read and
# from the first pixel for the frames queued behind it, and that the receiver's column and line match the pixels
# queued since the last token. The checker proves each line before it uses it.
hint_word() {
  if [ $# -eq 2 ]; then
    echo "word $1 = A:$2"
    return
  fi
  printf 'word %s =' "$1"
  for ((bit = $3; bit >= $4; bit--)); do printf ' A:%s[%d]' "$2" $bit; done
  echo
}

queued_tokens() {
  if [ "$1" -lt 0 ]; then
    printf "6'd0"
    return
  fi
  local offset sum=""
  for ((offset = 0; offset <= $1; offset++)); do
    [ -n "$sum" ] && sum="$sum + "
    sum="$sum{5'd0, ${token[offset]}}"
  done
  printf '(%s)' "$sum"
}

queue_width() {
  local entry="(($1) % 6'd4)"
  printf "((%s == 6'd0) ? {4'd0, cfgw0} : (%s == 6'd1) ? {4'd0, cfgw1} : (%s == 6'd2) ? {4'd0, cfgw2} : {4'd0, cfgw3})" \
    "$entry" "$entry" "$entry"
}

multiple_of() {
  case $1 in
    0) printf "14'd0" ;;
    1) printf '%s' "$2" ;;
    *) printf "(%s * 14'd%d)" "$2" "$1" ;;
  esac
}

whole_lines() {
  local width divisors=""
  for ((width = 2; width <= 8; width++)); do
    if [ "$1" -ge 1 ] && [ $(($1 % width)) -eq 0 ]; then
      [ -n "$divisors" ] && divisors="$divisors | "
      divisors="$divisors($2 == 14'd$width)"
    fi
  done
  if [ -z "$divisors" ]; then
    printf "1'b0"
  else
    printf '(%s)' "$divisors"
  fi
}

receiver_lines() {
  printf "((lrx == 10'd%d) | ((st == 3'd4) & ((lrx + 10'd1) == 10'd%d)))" "$1" "$1"
}

write_token_hints() {
  local entry offset rotation previous later multiple condition rule own new closed
  local -a token
  {
    echo "chain"
    echo "link A B"

    # STATE
    hint_word fa u_line_buffer.frame_active
    hint_word io u_line_buffer.input_open
    hint_word inl u_line_buffer.in_line
    hint_word col u_line_buffer.column 9 0
    hint_word ln u_line_buffer.line 10 0
    hint_word wm1 u_line_buffer.width_m1 9 0
    hint_word wp2 u_line_buffer.width_p2 9 0
    hint_word ffd u_line_buffer.front_frame_done
    hint_word ph u_line_buffer.phase 2 0
    hint_word tk u_line_buffer.tick
    hint_word fp u_config.front_pointer 2 0
    hint_word cw u_config.write_pointer 2 0
    hint_word shw u_config.width_shadow 9 0
    for ((entry = 0; entry < 4; entry++)); do hint_word cfgw$entry "u_config.cfg_entries[$entry]" 48 39; done
    hint_word st u_rx.state 2 0
    hint_word rcol u_rx.column 9 0
    hint_word wl u_rx.width_last 9 0
    hint_word fo u_rx.frame_over
    hint_word lrx u_rx.line 9 0
    hint_word hl u_rx.height_last 9 0
    hint_word shh u_config.height_shadow 9 0
    hint_word n u_rx.fifo_count 3 0
    hint_word rp u_rx.fifo_read_pointer 2 0
    hint_word wpf u_rx.fifo_write_pointer 2 0
    for ((entry = 0; entry < 8; entry++)); do hint_word ft$entry "u_rx.fifo_entries[$entry][32]"; done
    hint_word rc u_reset_sync.region_copy 11 0

    # RESET, SLOT TICK AND SHADOW REGISTERS
    echo "inv (rc == 12'h000) | (rc == 12'hfff)"
    echo "inv tk == (ph == 3'd0)"
    echo "inv ~ffd | ((ph == 3'd1) & ~fa)"
    echo "inv (shw >= 10'd2) & (shw <= 10'd960)"
    echo "inv (shh >= 10'd2) & (shh <= 10'd1023)"

    # LINE BUFFER
    echo "inv ~io | fa"
    echo "inv fa | ((col == 10'd0) & inl & (ln == 11'd0))"
    echo "inv (wm1 >= 10'd1) & (wm1 <= 10'd959)"
    echo "inv wp2 == wm1 + 10'd3"
    echo "inv ~(fa & io) | (inl == (col <= wm1))"
    echo "inv ~(fa & io) | (col <= wp2)"
    echo "inv ~(fa & io & (ln < 11'd2)) | (col <= wm1)"
    echo "inv ~(fa & io & (ln == 11'd0)) | (col >= 10'd1)"

    # RECEIVER
    local in_frame="((st == 3'd1) | (st == 3'd3) | (st == 3'd4) | ((st == 3'd2) & ~fo))"
    echo "inv st <= 3'd4"
    echo "inv ~((st == 3'd4) | ((st == 3'd2) & ~fo)) | (rcol == 10'd0)"
    echo "inv ~$in_frame | ((wl >= 10'd1) & (wl <= 10'd959))"
    echo "inv ~((st == 3'd1) | (st == 3'd3)) | (rcol <= wl)"
    echo "inv ~$in_frame | ((hl >= 10'd1) & (hl <= 10'd1022) & (lrx <= hl))"
    echo "inv n <= 4'd8"
    echo "inv {1'b0, wpf} == (({1'b0, rp} + n) % 4'd8)"

    # FIFO ENTRIES BY OFFSET FROM THE HEAD
    for ((offset = 0; offset < 8; offset++)); do
      token[offset]="((n > 4'd$offset) & ("
      for ((rotation = 0; rotation < 7; rotation++)); do
        token[offset]="${token[offset]}(rp == 3'd$rotation) ? ft$(((rotation + offset) % 8)) : "
      done
      token[offset]="${token[offset]}ft$(((7 + offset) % 8))))"
    done
    local reading="(fa & io)"
    local width="({4'd0, wm1} + 14'd1)"
    local position="(inl ? {4'd0, col} : $width)"
    local front="({3'd0, fp} + {5'd0, ffd})"
    local tail="{5'd0, (fa & ~io)}"

    # CLOSED SEGMENTS
    for ((offset = 0; offset < 8; offset++)); do
      for ((previous = -1; previous < offset; previous++)); do
        condition=${token[offset]}
        [ $previous -ge 0 ] && condition="$condition & ${token[previous]}"
        for ((later = previous + 1; later < offset; later++)); do condition="$condition & ~${token[later]}"; done
        if [ $previous -eq -1 ]; then
          own=""
          for ((multiple = 0; multiple < 6; multiple++)); do
            [ -n "$own" ] && own="$own | "
            own="$own((($position + 14'd$offset) == $(multiple_of $multiple "$width")) & (({3'd0, ln} + 14'd$multiple) <= 14'd1023))"
          done
          new=$(whole_lines $offset "$(queue_width "($front + $tail)")")
          echo "inv ~($condition) | ($reading ? ($own) : $new)"
        else
          rule=$(whole_lines $((offset - previous - 1)) "$(queue_width "($front + $tail + $(queued_tokens $previous))")")
          echo "inv ~($condition) | $rule"
        fi
      done
    done

    # OPEN SEGMENT
    local count="{10'd0, n}"
    local receiver_width="({4'd0, wl} + 14'd1)"
    for ((previous = -1; previous < 8; previous++)); do
      condition=""
      [ $previous -ge 0 ] && condition=${token[previous]}
      for ((later = previous + 1; later < 8; later++)); do
        [ -n "$condition" ] && condition="$condition & "
        condition="$condition~${token[later]}"
      done
      if [ $previous -eq -1 ]; then
        own=""
        new=""
        for ((multiple = 0; multiple < 6; multiple++)); do
          [ -n "$own" ] && own="$own | " && new="$new | "
          own="$own((($position + $count) == ({4'd0, rcol} + $(multiple_of $multiple "$width"))) & ((({3'd0, ln} + 14'd$multiple) == {4'd0, lrx}) | ((st == 3'd4) & (({3'd0, ln} + 14'd$multiple) == ({4'd0, lrx} + 14'd1)))))"
          new="$new(($count == ({4'd0, rcol} + $(multiple_of $multiple "$receiver_width"))) & $(receiver_lines $multiple))"
        done
        own="((wl == wm1) & (rcol <= wm1) & ($own))"
        new="((n >= 4'd1) & (rcol <= wl) & ($new))"
        closed="((n == 4'd0) & ~$reading)"
        echo "inv ~($condition) | ($in_frame ? ($reading ? $own : $new) : $closed)"
      else
        new=""
        for ((multiple = 0; multiple < 6; multiple++)); do
          [ -n "$new" ] && new="$new | "
          new="$new((($count - 14'd$((previous + 1))) == ({4'd0, rcol} + $(multiple_of $multiple "$receiver_width"))) & $(receiver_lines $multiple))"
        done
        new="((n >= 4'd$((previous + 2))) & (rcol <= wl) & ($new))"
        echo "inv ~($condition) | ($in_frame ? $new : (n == 4'd$((previous + 1))))"
      fi
    done

    # FRAME COUNT AND THE RECEIVER'S FRAME WIDTH
    local all
    all=$(queued_tokens 7)
    local started="($reading ? ((($all) == 6'd0) ? 6'd0 : ($all - 6'd1 + {5'd0, $in_frame})) : ($all + {5'd0, $in_frame}))"
    echo "inv ({3'd0, cw} % 6'd8) == (($front + {5'd0, fa} + $started) % 6'd8)"
    echo "inv ~$in_frame | ($receiver_width == $(queue_width "({3'd0, cw} + 6'd7)"))"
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
    106 | 2 | 2r) unit=diag; boxes="" ;;
    26 | 26b) unit=lane; boxes="" ;;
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
  elif [ $unit = lane ]; then
    top=edi_solver_lane
    libraries="'$slow_lib'"
    box_options=""
    (cd "$run/golden" && gatesyn ref --top $top --lib "$slow_lib" \
      -o "$run/in/ref.v" --findings "$run/in/findings.txt" $sources) > "$run/ref.log" 2>&1 || true
    read_libraries="read_liberty $slow_lib"
    memory_limit=""
    clock=clk
    constants="{scan_en: 0}"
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
  if [ "$number" = 91 ]; then
    write_token_hints "$run/in/tokens.lec"
    hints="$hints, 'in/tokens.lec'"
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
