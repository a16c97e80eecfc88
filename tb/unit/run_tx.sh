#!/bin/sh
# Build and run the transmit-side unit benches with Verilator; output goes to build/tx/unit
# RTL_DIR and OUT_DIR override the RTL folder and the output folder
set -e
cd "$(dirname "$0")/../.."
rtl_dir=${RTL_DIR:-rtl}
out=${OUT_DIR:-build/tx/unit}
mkdir -p $out
status=0

# bench top, run name, plusargs, files
run() {
  top=$1
  name=$2
  args=$3
  shift 3
  if [ ! -x $out/$top/$top ]; then
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module $top \
      --Mdir $out/$top -o $top "$@" > $out/$top.build.log 2>&1 || { echo "$name: build failed"; status=1; return; }
  fi
  $out/$top/$top $args > $out/$name.log 2>&1 || true
  result=$(grep "^BENCH" $out/$name.log | tail -n 1)
  echo "$name: $result $(grep '^FIGURE' $out/$name.log | tr '\n' ' ')"
  [ "$result" = "BENCH PASS" ] || status=1
}

rm -rf $out/swp_vcrc_tb $out/swp_tx_side_tb
cells="$rtl_dir/swp_pkg.sv tb/cells/ICGx1_ASAP7_75t_R.sv $rtl_dir/swp_clock_gate.sv"
tx="$rtl_dir/swp_vcrc.sv $rtl_dir/swp_vl_arbiter.sv $rtl_dir/swp_tx_credit.sv $rtl_dir/swp_tx_egress.sv $rtl_dir/swp_tx_side.sv"

run swp_vcrc_tb vcrc "" $rtl_dir/swp_pkg.sv $rtl_dir/swp_vcrc.sv tb/unit/swp_vcrc_tb.sv
for test in rate starve arbitration pause backlog pace retable rewrite random; do
  run swp_tx_side_tb tx_$test "+test=$test" $cells $tx tb/unit/swp_tx_side_tb.sv
done

exit $status
