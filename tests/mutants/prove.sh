#!/bin/bash
# usage: tests/mutants/prove.sh BUILD_DIR [PROOF...]
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here="$root/tests/mutants"
build=${1:?usage: tests/mutants/prove.sh BUILD_DIR [PROOF...]}
shift
mkdir -p "$build"
build=$(cd "$build" && pwd)
cpu_seconds=${PROOF_CPU_SECONDS:-1800}

proofs=("$@")
if [ ${#proofs[@]} -eq 0 ]; then
  proofs=(planes_kinds mq_flush_step distortion_exponent planes_rewind_token)
fi

for tool in yosys yosys-abc prlimit; do
  if ! command -v "$tool" > /dev/null; then
    echo "PROVE FAIL: $tool not found"
    exit 1
  fi
done

failed=0

for name in "${proofs[@]}"; do
  boxes=""
  hints=""
  hint_signals=""
  change=""
  expect_change=1

  case "$name" in
    # the coder planes never drive decision_kind 3, which mq_flush_step assumes
    planes_kinds)
      module=ebcot_coder_planes
      boxes=ebcot_coder_column
      hints=planes_hints.sv
      hint_signals=held_tokens
      expect_change=0
      ;;
    mq_flush_step)
      module=ebcot_coder_mq
      hints=mq_hints.sv
      hint_signals=active_step
      change="606s/^      if (h_kind == 2'd2) begin\$/      if (1'b1) begin/"
      ;;
    # the check holds 8'sd0 as a one-bit signed constant, so its inverted bit is -1
    distortion_exponent)
      module=ebcot_coder_distortion
      change="43s/(exponent < 8'sd0)/(exponent < -8'sd1)/"
      ;;
    planes_rewind_token)
      module=ebcot_coder_planes
      boxes=ebcot_coder_column
      hints=planes_hints.sv
      hint_signals=held_tokens
      change="357s/^      r_valid <= 1'b0;\$/&\n      r_token <= !r_token;/"
      ;;
    # controls, each a caught mutant of the same modules
    control_distortion_exponent)
      module=ebcot_coder_distortion
      change="38s/(exponent >= 8'sd9)/(\$signed({exponent[7:6], 1'b0, exponent[4:0]}) >= 8'sd9)/"
      ;;
    control_mq_go)
      module=ebcot_coder_mq
      hints=mq_hints.sv
      hint_signals=active_step
      change="344s/^  assign a_go = \(.*\);\$/  assign a_go = !(\1);/"
      ;;
    control_planes_code)
      module=ebcot_coder_planes
      boxes=ebcot_coder_column
      hints=planes_hints.sv
      hint_signals=held_tokens
      change="560s/^  assign code = c_valid \&\& !c_token \&\& /  assign code = 1'b0 \&\& /"
      ;;
    *)
      echo "PROVE FAIL $name: unknown proof"
      failed=1
      continue
      ;;
  esac

  work="$build/$name"
  rm -rf "$work"
  mkdir -p "$work"
  source="$root/rtl/$module.sv"

  # mutant source
  sed -e "$change" "$source" > "$work/mutant.sv"
  changed=$(diff "$source" "$work/mutant.sv" | grep -c '^>')
  if [ "$expect_change" -eq 1 ] && [ "$changed" -eq 0 ]; then
    echo "PROVE FAIL $name: the change no longer matches $module.sv"
    failed=1
    continue
  fi
  diff "$source" "$work/mutant.sv" > "$work/mutant.diff"

  read_options="--top $module"
  extra_files=""
  if [ -n "$boxes" ]; then
    read_options="$read_options --blackboxed-module $boxes"
    extra_files="$root/rtl/$boxes.sv"
  fi
  expose_hints=""
  if [ -n "$hints" ]; then
    extra_files="$extra_files $here/$hints"
    expose_hints="expose $module/u_hints.$hint_signals"
  fi
  expose_boxes=""
  if [ -n "$boxes" ]; then
    expose_boxes="expose -evert $module/t:$boxes"
  fi

  # miter of the original and the mutant, from a start of zeros
  cat > "$work/miter.ys" << EOF
read_slang $read_options $source $extra_files
$expose_boxes
$expose_hints
rename $module gold
design -stash gold

read_slang -D MUTANT $read_options $work/mutant.sv $extra_files
$expose_boxes
$expose_hints
rename $module gate
design -stash gate

design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
proc
chformal -lower
memory -nomap
memory_map
opt_clean
async2sync
dffunmap
setundef -undriven -zero
setattr -unset init
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
delete t:\$scopeinfo t:\$print
techmap
aigmap
opt_clean
setundef -undriven -zero
setundef -init -zero
stat
write_aiger -zinit -map $work/miter.map $work/miter.aig
EOF

  start=$(date +%s)
  if ! prlimit --cpu="$cpu_seconds" yosys -q -l "$work/yosys.log" -s "$work/miter.ys" > /dev/null 2>&1; then
    echo "PROVE FAIL $name: yosys did not build the miter (see $work/yosys.log)"
    failed=1
    continue
  fi

  # signal correspondence, then the sequential proof
  abc_script="read_aiger $work/miter.aig; print_stats; scorr -c -v; print_stats; fold; dprove -v -T $cpu_seconds"
  echo "yosys-abc -c '$abc_script'" > "$work/abc.log.cmd"
  prlimit --cpu="$cpu_seconds" yosys-abc -c "$abc_script" > "$work/abc.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))

  if [ $status -ne 0 ]; then
    verdict="undecided, yosys-abc ended with status $status"
  elif grep -q -E 'not equivalent|^SATISFIABLE|asserted in frame' "$work/abc.log"; then
    verdict="not equivalent"
  elif grep -q -E 'UNDECIDED' "$work/abc.log"; then
    verdict="undecided"
  elif grep -q -E '^Networks are equivalent|^UNSATISFIABLE' "$work/abc.log"; then
    verdict="equivalent"
  else
    verdict="no verdict in the log"
  fi

  if [ "$verdict" = "equivalent" ]; then
    echo "PROVE PASS $name: equivalent, $seconds s"
  else
    echo "PROVE FAIL $name: $verdict, $seconds s (see $work/abc.log)"
    failed=1
  fi
done

exit $failed
