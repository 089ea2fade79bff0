#!/usr/bin/env bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${1:-${CODER_BUILD:-$root/build/coder}}
caught=0
faults=0

# record output register on the gated clock
record_gated() {
  sed -i '/record output register with one skid entry/,/^  end$/ s/posedge clk or/posedge gated_clk or/' "$1"
}

# credit counter alone on the gated clock, the enable and word output staying on the free-running clock
credit_gated() {
  sed -i \
    -e '/^      credits <= CREDIT_BITS.(CREDITS);$/d' \
    -e '/^      credits <= credits_next;$/d' \
    -e 's|^  // credits, word output and the clock enable for the next edge$|  always_ff @(posedge gated_clk or negedge rst_n) begin\n    if (!rst_n) begin\n      credits <= CREDIT_BITS'"'"'(CREDITS);\n    end else begin\n      credits <= credits_next;\n    end\n  end\n\n&|' \
    "$1"
}

for fault in record_gated credit_gated; do
  faults=$((faults + 1))
  copy=$build/$fault/rtl
  rm -rf "$build/$fault"
  mkdir -p "$copy"
  cp "$root"/rtl/ebcot_coder*.sv "$root"/rtl/ebcot_clock_gate.sv "$root"/rtl/ebcot_sram_samples.sv \
    "$root"/rtl/ebcot_sram_flags.sv "$copy"/
  "$fault" "$copy/ebcot_coder.sv"

  # the edit must have moved exactly the intended register onto the gated clock
  changed=$(diff "$root/rtl/ebcot_coder.sv" "$copy/ebcot_coder.sv" | grep -c '^[<>]')
  gated=$(grep -c 'posedge gated_clk' "$copy/ebcot_coder.sv")
  original=$(grep -c 'posedge gated_clk' "$root/rtl/ebcot_coder.sv")
  case $fault in
    record_gated) expected_changed=2 ;;
    credit_gated) expected_changed=10 ;;
  esac
  if [ "$changed" -ne "$expected_changed" ] || [ "$gated" -ne $((original + 1)) ]; then
    diff "$root/rtl/ebcot_coder.sv" "$copy/ebcot_coder.sv"
    echo "FAIL coder fault $fault could not be made ($changed changed lines, $gated gated blocks)"
    exit 1
  fi

  output=$(CODER_RTL=$copy "$here/run.sh" "$build/$fault")
  status=$?
  echo "$output" | grep -E '^(ERROR|build)' | head -4
  result=$(echo "$output" | tail -1)
  case "$result" in
    "FAIL coder build"* | "FAIL coder missing"* | "FAIL coder no result"* | "FAIL coder PDK"* | "FAIL coder verilator"*)
      echo "FAIL coder fault $fault did not run: $result"
      exit 1
      ;;
    "FAIL coder"*)
      if [ "$status" -ne 0 ]; then
        caught=$((caught + 1))
        echo "fault $fault caught: $result"
      else
        echo "fault $fault not caught: the bench printed FAIL but exited 0"
      fi
      ;;
    *)
      echo "fault $fault not caught: $result"
      ;;
  esac
done

if [ "$caught" -eq "$faults" ]; then
  echo "PASS coder faults caught $caught/$faults"
else
  echo "FAIL coder faults caught $caught/$faults"
  exit 1
fi
