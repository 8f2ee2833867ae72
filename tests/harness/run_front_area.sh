#!/bin/sh
# the revised front joined from its units, or with SERIAL=1 the design's serial front,
# synthesized alone and charged by register
set -e
cd "$(dirname "$0")/../.."
build=${HARNESS_BUILD:-build/harness/front}
threads=${THREADS:-2}
sdc=$(pwd)/tests/harness/harness.sdc
if [ "${SERIAL:-0}" = 1 ]; then
  sources="rtl/l7p_pkg.sv rtl/l7p_clock_gate.sv rtl/l7p_gated_register.sv rtl/l7p_in_skid.sv rtl/l7p_lane_step.sv \
    rtl/l7p_tokenizer.sv rtl/l7p_length.sv rtl/l7p_parse.sv"
else
  sources="rtl/l7p_pkg.sv tests/harness/l7p_front_pkg.sv tests/harness/l7p_front_blocks_pkg.sv \
    tests/harness/l7p_front_lanes_pkg.sv rtl/l7p_clock_gate.sv rtl/l7p_gated_register.sv rtl/l7p_in_skid.sv \
    $(ls tests/harness/l7p_front_*.sv | grep -v -e _pkg.sv -e _top.sv) tests/unit/front_units.sv"
fi
files=""
for file in $sources; do
  files="$files $(pwd)/$file"
done
mkdir -p "$build/lib"
for macro in fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64; do
  tclsh flow/macro_lib.tcl "$FLOW_HOME/platforms/asap7/lib/NLDM/$macro.lib" "$build/lib/$macro.lib"
done

results="$(pwd)/$build/l7p_parse/results/asap7/l7p_parse/base"
rm -rf "$build/l7p_parse"
make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$(pwd)/tests/harness/unit_config.mk" \
  WORK_HOME="$(pwd)/$build/l7p_parse" PROJECT_DIR="$(pwd)" HARNESS_TOP=l7p_parse HARNESS_SDC="$sdc" \
  HARNESS_FILES="$files" NUM_CORES="$threads" DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*" \
  "$results/1_2_yosys.v" > "$build/synth.log" 2>&1
cp "$results/1_2_yosys.v" "$build/l7p_parse.v"

HARNESS_BUILD="$build" HARNESS_UNIT=l7p_parse openroad -exit -no_init -threads "$threads" \
  tests/harness/front_area.tcl > "$build/area.log" 2>&1
grep "^area:" "$build/area.log"
