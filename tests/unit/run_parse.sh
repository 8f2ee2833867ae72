#!/bin/sh
# builds the parser front testbench under build/front and runs it on a few seeds; with
# REVISED=1 the front is the revised one's stage-5 loop on reference word tables, and with
# REVISED=units it is the revised front built from the units under tests/harness
set -e
cd "$(dirname "$0")/../.."
revised=${REVISED:-0}
out=build/front/unit
[ "$revised" = 1 ] && out=build/front/revised
[ "$revised" = units ] && out=build/front/units
words=${WORDS:-20000}
mkdir -p "$out" build/front/model

# the clock gate wrapper instantiates a kit cell, so a behavioural gate stands in for it
gate=build/front/model/l7p_clock_gate.sv
cat > "$gate" <<'GATE'
module l7p_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);
  logic latched;
  always_latch begin
    if (!clk) latched = enable | test_enable;
  end
  assign gated_clk = clk & latched;
endmodule
GATE

rtl="rtl/l7p_pkg.sv $gate rtl/l7p_gated_register.sv rtl/l7p_in_skid.sv rtl/l7p_lane_step.sv rtl/l7p_tokenizer.sv rtl/l7p_length.sv rtl/l7p_parse.sv"
if [ "$revised" = 1 ]; then
  rtl="rtl/l7p_pkg.sv tests/harness/l7p_front_pkg.sv tests/unit/front_ref_pkg.sv $gate rtl/l7p_gated_register.sv rtl/l7p_in_skid.sv tests/harness/l7p_front_loop.sv tests/unit/front_parse.sv"
fi
if [ "$revised" = units ]; then
  front=$(ls tests/harness/l7p_front_*.sv | grep -v -e _pkg.sv -e _top.sv)
  rtl="rtl/l7p_pkg.sv tests/harness/l7p_front_pkg.sv tests/harness/l7p_front_blocks_pkg.sv tests/harness/l7p_front_lanes_pkg.sv $gate rtl/l7p_gated_register.sv rtl/l7p_in_skid.sv $front tests/unit/front_units.sv"
fi

# only the design's front is linted here; the revised front's units are linted by their own tests
if [ "$revised" = 0 ]; then
  verilator --lint-only -Wall -Irtl --top-module l7p_parse tests/unit/parse_lint.vlt $rtl > "$out/lint.log" 2>&1 || {
    cat "$out/lint.log"
    echo "UNIT FAIL"
    exit 1
  }
fi

verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style --x-initial unique \
  -Irtl --top-module parse_tb -Mdir "$out/obj" -o parse_tb $rtl tests/unit/parse_tb.sv > "$out/build.log" 2>&1 || {
  tail -n 20 "$out/build.log"
  echo "UNIT FAIL"
  exit 1
}

result=PASS
for seed in 1 2 3; do
  "$out/obj/parse_tb" +seed=$seed +words=$words +verilator+rand+reset+2 +verilator+seed+$seed > "$out/seed$seed.log" 2>&1 || true
  grep -E "^(FAIL|latency|directed|review|random|full|checked)" "$out/seed$seed.log" | head -n 12 | sed "s/^/seed $seed: /"
  grep -q "^UNIT PASS" "$out/seed$seed.log" || result=FAIL
done
echo "UNIT $result"
