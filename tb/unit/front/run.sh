#!/bin/bash
# Builds and runs the front-end unit tests with Verilator: run.sh [feed_in|level_table|id_map|dispatch]...
set -e
cd "$(dirname "$0")/../../.."
out=build/unit/front
mkdir -p $out
common="rtl/qrt_pkg.sv tb/macros/fakeram_256x64.sv rtl/qrt_sram_256x64.sv rtl/qrt_clock_gate.sv tb/cells/ICGx1_ASAP7_75t_R.sv rtl/qrt_pair_queue.sv"
tests="${*:-feed_in level_table id_map dispatch}"
status=0
for test in $tests; do
  case $test in
    feed_in) sources="rtl/qrt_feed_in.sv" ;;
    level_table) sources="rtl/qrt_level_table.sv" ;;
    id_map) sources="rtl/qrt_id_map.sv" ;;
    dispatch) sources="rtl/qrt_id_map.sv rtl/qrt_level_table.sv rtl/qrt_dispatch.sv" ;;
    *) echo "unknown test $test"; exit 2 ;;
  esac
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Itb/unit/front \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --top-module ${test}_tb -Mdir $out/$test -o sim \
    $common $sources tb/unit/front/${test}_tb.sv > $out/$test.build.log 2>&1
  $out/$test/sim | tee $out/$test.log | grep -v "^-"
  grep -q "^PASS ${test}_tb" $out/$test.log || status=1
done
exit $status
