#!/bin/sh
# runs the top-level testbench on the slice with the revised parser front in place of the
# design's, under build/front/bench; every run must end in BENCH PASS
set -e
cd "$(dirname "$0")/../.."
out=build/front/bench
mkdir -p "$out"

# behavioural stand-ins for the two kit cells that the RTL instantiates
cells=$out/cells.sv
cat > "$cells" <<'CELLS'
module ICGx1_ASAP7_75t_L (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);
  logic latched;
  always_latch begin
    if (!CLK) latched = ENA | SE;
  end
  assign GCLK = CLK & latched;
endmodule

module DFFASRHQNx1_ASAP7_75t_L (
  output logic QN,
  input  logic CLK,
  input  logic D,
  input  logic RESETN,
  input  logic SETN
);
  logic state;
  always_ff @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) state <= 1'b1;
    else if (!RESETN) state <= 1'b0;
    else state <= D;
  end
  assign QN = ~state;
endmodule
CELLS

design=$(ls rtl/*.sv | grep -v -e rtl/l7p_pkg.sv -e rtl/l7p_parse.sv -e rtl/l7p_tokenizer.sv -e rtl/l7p_length.sv \
  -e rtl/l7p_lane_step.sv)
front=$(ls tests/harness/l7p_front_*.sv | grep -v -e _pkg.sv -e _top.sv)
packages="rtl/l7p_pkg.sv tests/harness/l7p_front_pkg.sv tests/harness/l7p_front_blocks_pkg.sv tests/harness/l7p_front_lanes_pkg.sv"
bench="model/l7p_model_pkg.sv tb/l7p_bench_pkg.sv tb/l7p_tb.sv"

verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  --x-initial unique --x-assign unique -j 3 -Itb -Imodel -Irtl --top-module l7p_tb -Mdir "$out/obj" -o bench \
  "$cells" rtl/macro_models/*.sv $packages $design $front tests/unit/front_units.sv $bench > "$out/build.log" 2>&1 || {
  tail -n 20 "$out/build.log"
  echo "BENCH FAIL"
  exit 1
}

# the runs of the design's bench
result=PASS
for run in "+test=virus" "+test=latency" "+test=directed" "+test=random +seed=1" "+test=random +seed=2" \
           "+test=switch" "+test=ahb" "+test=reset_core" "+test=reset_fabric" "+test=reset_both" "+test=bist"; do
  name=$(echo "$run" | tr -d '+' | tr ' =' '__')
  # shellcheck disable=SC2086
  "$out/obj/bench" +verilator+seed+1 $run +period_ns=0.9434 > "$out/$name.log" 2>&1 || true
  if grep -q "^BENCH PASS" "$out/$name.log"; then
    echo "$run: pass $(grep '^FIGURE' "$out/$name.log" | grep -e lost_cycles -e latency_cycles | tr '\n' ' ')"
  else
    echo "$run: FAIL"
    grep -m 5 -i "fail\|error" "$out/$name.log" || true
    result=FAIL
  fi
done
echo "BENCH $result"
[ "$result" = PASS ]
