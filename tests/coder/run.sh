#!/usr/bin/env bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${1:-${CODER_BUILD:-$root/build/coder}}
rtl=${CODER_RTL:-$root/rtl}
threads=${CODER_THREADS:-2}

fail() {
  echo "FAIL coder $*"
  exit 1
}

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
command -v verilator > /dev/null || fail "verilator not found"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

sources=(
  "$root/tb/ebcot_monitor_pkg.sv"
  "$rtl/ebcot_coder.sv"
  "$rtl/ebcot_coder_column.sv"
  "$rtl/ebcot_coder_distortion.sv"
  "$rtl/ebcot_coder_mq.sv"
  "$rtl/ebcot_coder_packer.sv"
  "$rtl/ebcot_coder_planes.sv"
  "$rtl/ebcot_clock_gate.sv"
  "$rtl/ebcot_sram_samples.sv"
  "$rtl/ebcot_sram_flags.sv"
  "$srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$srams/RM_IHPSG13_2P_256x16_c2_bm_bist.v"
  "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$cells/sg13g2_udp.v"
  "$cells/sg13g2_stdcell.v"
  "$root/tb/ebcot_column_check.sv"
  "$here/ebcot_coder_tb.sv"
)
for file in "${sources[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done

mkdir -p "$build"
start=$(date +%s.%N)

# the kit's macro models select their plain behavioural core with FUNCTIONAL
verilator --binary --timing -j "$threads" --build-jobs "$threads" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN \
  +define+FUNCTIONAL --top-module ebcot_coder_tb \
  --Mdir "$build/obj" -o ebcot_coder_tb \
  "${sources[@]}" > "$build/build.log" 2>&1 \
  || { grep -E "%Error" "$build/build.log" | head -10; fail "build failed, see $build/build.log"; }
built=$(date +%s.%N)

timeout 60 "$build/obj/ebcot_coder_tb" +verilator+quiet \
  +case0="$root/tests/cases/special" +case1="$root/tests/cases/hazards" +case2="$root/tests/cases/backpressure" > "$build/sim.log" 2>&1
status=$?
finished=$(date +%s.%N)

grep -vE "^(PASS|FAIL) coder" "$build/sim.log" | grep -vE "^- " | head -40
result=$(grep -E "^(PASS|FAIL) coder" "$build/sim.log" | tail -1)
times=$(printf "build %.1f s, run %.1f s" "$(echo "$built - $start" | bc)" "$(echo "$finished - $built" | bc)")
echo "$times"

if [ -z "$result" ]; then
  fail "no result line (exit $status), see $build/sim.log"
fi
echo "$result"
case "$result" in
  PASS*) [ "$status" -eq 0 ] || fail "bench passed but exited with $status" ;;
  *) exit 1 ;;
esac
