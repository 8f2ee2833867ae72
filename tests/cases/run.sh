#!/bin/sh
# builds and runs the directed cases under build/cases
set -e
cd "$(dirname "$0")/../.."
out=build/cases
models="tests/models/ICGx1_ASAP7_75t_L.v tests/models/DFFASRHQNx1_ASAP7_75t_L.v"
mkdir -p "$out"
failed=0

case_run() {
  name=$1
  shift
  if ! verilator --binary --timing --assert --quiet -j 2 -Wno-fatal -Wno-lint -Wno-style --x-initial unique \
    -Irtl --top-module "${name}_tb" -Mdir "$out/$name" -o "$name" $models "$@" "tests/cases/${name}_tb.sv" > "$out/$name.build.log" 2>&1; then
    printf '%-22s %s\n' "$name" "CASE FAIL (build, see $out/$name.build.log)"
    failed=1
    return
  fi
  "$out/$name/$name" +verilator+rand+reset+2 +verilator+quiet +verilator+seed+${SEED:-7} > "$out/$name.log" 2>&1 || true
  if grep -q "^CASE PASS" "$out/$name.log" && ! grep -q "^CASE FAIL\|^ERROR\|Assertion failed" "$out/$name.log"; then
    printf '%-22s %s\n' "$name" "CASE PASS"
  else
    printf '%-22s %s\n' "$name" "CASE FAIL (see $out/$name.log)"
    failed=1
  fi
}

case_run bist_start_level rtl/l7p_mbist.sv
case_run ahb_reset_response rtl/l7p_sync2.sv rtl/l7p_reset_sync.sv rtl/l7p_ahb_slave.sv rtl/l7p_core_regs.sv rtl/l7p_control.sv
case_run reset_length rtl/l7p_sync2.sv rtl/l7p_reset_sync.sv rtl/l7p_ahb_slave.sv rtl/l7p_core_regs.sv rtl/l7p_control.sv
case_run slice_reset_edges rtl/l7p_pkg.sv $(ls rtl/*.sv | grep -v l7p_pkg.sv) rtl/macro_models/*.sv

exit $failed
