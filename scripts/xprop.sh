#!/bin/sh
# usage: scripts/xprop.sh [synthesized netlist], from the project root
set -u
netlist=${1:-build/ebcot/synth/ebcot.v}
out=${BUILD_DIR:-build/ebcot}/xprop
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
  echo "FAIL xprop $*"
  exit 1
}

rm -rf "$out"
mkdir -p "$out"

# the kit's functional SRAM models, whose words start unknown
macros=""
for macro in RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist \
  RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do
  [ -f "$srams/$macro.v" ] || fail "no model $srams/$macro.v"
  macros="$macros $srams/$macro.v"
done

# The kit's flops get a 0.1 ns clock-to-output delay in a run-time copy. With none, a flop behind a clock gate
# samples the new value of a flop on the free clock in the same time step.
sed 's/buf (Q, int_fwire_IQ);/buf #0.1 (Q, int_fwire_IQ);/' "$cells/sg13g2_stdcell.v" > "$out/sg13g2_stdcell.v"
[ "$(grep -c 'buf #0.1 (Q, int_fwire_IQ);' "$out/sg13g2_stdcell.v")" -ge 10 ] || fail "flop models of $cells not recognized"

# RTL first; Icarus 13 rejects variable indices into packed arrays, which the RTL uses
if iverilog -g2012 -DFUNCTIONAL -s xprop_tb -o "$out/xprop.vvp" scripts/xprop_tb.sv rtl/*.sv \
  "$cells/sg13g2_udp.v" "$out/sg13g2_stdcell.v" $macros > "$out/compile_rtl.log" 2>&1; then
  source_name="RTL"
else
  echo "note: Icarus cannot read the RTL ($(grep -c 'error:' "$out/compile_rtl.log") errors, see $out/compile_rtl.log), so the synthesized netlist $netlist is simulated"
  [ -f "$netlist" ] || fail "no netlist $netlist"
  iverilog -g2012 -DFUNCTIONAL -s xprop_tb -o "$out/xprop.vvp" scripts/xprop_tb.sv "$netlist" \
    "$cells/sg13g2_udp.v" "$out/sg13g2_stdcell.v" $macros > "$out/compile_netlist.log" 2>&1 \
    || fail "iverilog failed on the netlist, see $out/compile_netlist.log"
  source_name="netlist $netlist"
fi

timeout 3600 vvp -n "$out/xprop.vvp" > "$out/xprop.log" 2>&1 || fail "simulation failed or timed out, see $out/xprop.log"
grep -E '^(unknown|samples|XPROP)' "$out/xprop.log"
grep -q '^XPROP PASS' "$out/xprop.log" || fail "$(grep '^XPROP FAIL' "$out/xprop.log" || echo 'no verdict in the simulation log') ($source_name)"
echo "PASS xprop $(sed -n 's/^XPROP PASS //p' "$out/xprop.log") after resets of 24 clk_core and 4 ring_clk cycles ($source_name)"
