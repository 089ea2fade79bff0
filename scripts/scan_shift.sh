#!/bin/sh
# usage: scripts/scan_shift.sh [database], from the project root
set -u
odb=${1:-build/ebcot/final/ebcot.odb}
out=${BUILD_DIR:-build/ebcot}/scan_shift
threads=${THREADS:-3}
liberty=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

fail() {
  echo "FAIL scan_shift $*"
  exit 1
}

[ -f "$odb" ] || fail "no database $odb"
rm -rf "$out"
mkdir -p "$out"

# chains traced in the database, netlist and macro shells written from it
env SCAN_ODB="$odb" SCAN_DIR="$out" timeout 900 openroad -no_init -no_splash -exit scripts/scan_chains.tcl \
  > "$out/chains.log" 2>&1 || fail "chain trace failed, see $out/chains.log"
grep '^ERROR' "$out/chains.log" && fail "chain trace reported errors"
[ "$(grep -c '^chain [0-9]* length [0-9]*' "$out/chains.txt")" -eq 9 ] || fail "expected 9 chains in $out/chains.txt"
lengths=$(awk '{ printf "+length%s=%s ", $2, $4 }' "$out/chains.txt")

# the flow's own chain report, where there is one, must agree with the trace
report=$(dirname "$odb")/../place/scan_chains.txt
if [ -f "$report" ]; then
  awk '{ print $2, $4 }' "$report" > "$out/report_lengths.txt"
  awk '{ print $2, $4 }' "$out/chains.txt" > "$out/traced_lengths.txt"
  cmp -s "$out/report_lengths.txt" "$out/traced_lengths.txt" || fail "traced lengths differ from $report"
fi

# cell functions from Liberty; the SRAMs are empty shells because no chain passes through them
env TMPDIR=/tmp TERM=xterm timeout 300 yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $out/cells.v" \
  > "$out/cells.log" 2>&1 || fail "cell models failed, see $out/cells.log"
grep -q '^module sg13g2_sdfrbpq_1' "$out/cells.v" || fail "no scan flop model in $out/cells.v"

timeout 1800 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --x-initial unique \
  -j "$threads" --build-jobs "$threads" --top-module scan_shift_tb -Mdir "$out/obj" -o scan_shift_tb \
  scripts/scan_shift_tb.sv scripts/sg13g2_slgcp_1.v "$out/cells.v" "$out/macro_shells.v" "$out/netlist.v" \
  > "$out/verilator.log" 2>&1 || fail "verilator build failed, see $out/verilator.log"

# random start state
timeout 600 "$out/obj/scan_shift_tb" +verilator+rand+reset+2 +verilator+seed+7 $lengths \
  > "$out/shift.log" 2>&1 || fail "simulation failed, see $out/shift.log"
cat "$out/shift.log"
grep -q '^SHIFT PASS' "$out/shift.log" || fail "$(grep '^SHIFT FAIL' "$out/shift.log" || echo 'no verdict in the simulation log')"
echo "PASS scan_shift $(awk '{ printf "%s%s", sep, $4; sep = "/" }' "$out/chains.txt") flops shifted through 9 chains of $odb, twice, each from the first edge after both resets were released in scan mode"
