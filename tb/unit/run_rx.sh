#!/bin/sh
# Build and run the receive unit benches with Verilator; output goes to build/rx/unit
# RTL_DIR and OUT_DIR override the RTL folder and the output folder, JOBS the build threads
cd "$(dirname "$0")/../.."
rtl_dir=${RTL_DIR:-rtl}
out=${OUT_DIR:-build/rx/unit}
mkdir -p $out
status=0

rtl="$rtl_dir/swp_pkg.sv tb/cells/ICGx1_ASAP7_75t_R.sv tb/macros/fakeram_256x128.sv tb/macros/fakeram7_2048x39.sv
  tb/macros/fakeregfile_64x64.sv $rtl_dir/swp_clock_gate.sv $rtl_dir/swp_bist_collar.sv $rtl_dir/swp_sram_256x128.sv
  $rtl_dir/swp_sram_2048x39.sv $rtl_dir/swp_rf_64x64.sv $rtl_dir/swp_vcrc.sv $rtl_dir/swp_rx_ingress.sv $rtl_dir/swp_lookup.sv
  $rtl_dir/swp_rx_buffer.sv $rtl_dir/swp_rx_queue.sv $rtl_dir/swp_rx_side.sv"

# bench name, top, bench file, then one run per plusarg set
bench() {
  name=$1
  top=$2
  file=$3
  shift 3
  verilator --binary --timing --assert -j ${JOBS:-4} -Wno-fatal -Wno-lint -Wno-style --top-module $top \
    --Mdir $out/$name -o $name -I$rtl_dir $rtl $file > $out/$name.build.log 2>&1 || { echo "$name: build failed"; status=1; return; }
  for args in "$@"; do
    log=$out/$name.$(echo $args | tr -c 'a-z0-9\n' '_').log
    timeout 400 $out/$name/$name $args > $log 2>&1
    result=$(grep "^BENCH" $log | tail -n 1)
    figures=$(grep "^FIGURE" $log | tr '\n' ' ')
    echo "$name $args: $result $figures"
    [ "$result" = "BENCH PASS" ] || status=1
    grep -q "Assertion failed\|%Error" $log && { echo "$name $args: assertion failed"; status=1; }
  done
}

bench lookup swp_lookup_tb tb/unit/swp_lookup_tb.sv "+test=default"
bench rx_side swp_rx_side_tb tb/unit/swp_rx_side_tb.sv "+test=alternating" "+test=line" "+test=drain" "+test=parking" "+test=blocked" \
  "+test=errors" "+test=large" "+test=drops" "+test=link" "+test=link_region" "+test=regions" \
  "+test=regions +verilator+seed+8" "+test=regions +verilator+seed+14" "+test=regions +verilator+seed+26" \
  "+test=regions +verilator+seed+37" \
  "+test=mix +verilator+seed+1" "+test=mix +verilator+seed+2" "+test=mix +verilator+seed+3" \
  "+test=mix +verilator+seed+4" "+test=mix +verilator+seed+5" "+test=all"
exit $status
