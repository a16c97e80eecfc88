#!/bin/sh
# Build and run the control unit benches with Verilator; output goes to build/ctrl/unit
# RTL_DIR and OUT_DIR override the RTL folder and the output folder
set -e
cd "$(dirname "$0")/../.."
rtl_dir=${RTL_DIR:-rtl}
out=${OUT_DIR:-build/ctrl/unit}
mkdir -p $out
status=0

# bench top, plusargs, files
run() {
  name=$1
  top=$2
  args=$3
  shift 3
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module $top \
    --Mdir $out/$name -o $name -I$rtl_dir "$@" > $out/$name.build.log 2>&1 || { echo "$name: build failed"; status=1; return; }
  $out/$name/$name $args > $out/$name.log 2>&1 || true
  result=$(grep "^BENCH" $out/$name.log | tail -n 1)
  echo "$name: $result"
  [ "$result" = "BENCH PASS" ] || status=1
}

cells="$rtl_dir/swp_pkg.sv tb/cells/ICGx1_ASAP7_75t_R.sv $rtl_dir/swp_clock_gate.sv"
macros="tb/macros/fakeram_256x128.sv tb/macros/fakeram7_2048x39.sv tb/macros/fakeregfile_64x64.sv"
wrappers="$rtl_dir/swp_bist_collar.sv $rtl_dir/swp_sram_256x128.sv $rtl_dir/swp_sram_2048x39.sv $rtl_dir/swp_rf_64x64.sv"

# copy of the buffer model with one stuck read bit at row 77, for the collar's failing case
sed 's/rd_out <= memory\[addr_in\];/rd_out <= memory[addr_in] | ((addr_in == 8'"'"'d77) ? 128'"'"'h20 : 128'"'"'h0);/' \
  tb/macros/fakeram_256x128.sv > $out/fakeram_256x128_stuck.sv
grep -q "8'd77" $out/fakeram_256x128_stuck.sv || { echo "fault copy not made"; exit 1; }
faulty="$out/fakeram_256x128_stuck.sv tb/macros/fakeram7_2048x39.sv tb/macros/fakeregfile_64x64.sv"

run wrappers swp_wrappers_tb "" $cells $macros $wrappers tb/unit/swp_wrappers_tb.sv
run wrappers_fault swp_wrappers_tb "+fault" $cells $faulty $wrappers tb/unit/swp_wrappers_tb.sv
run ahb_regs swp_ahb_regs_tb "" $cells $rtl_dir/swp_config_register.sv $rtl_dir/swp_counter.sv $rtl_dir/swp_ahb_regs.sv tb/unit/swp_ahb_regs_tb.sv

bist="$rtl_dir/swp_sync.sv $rtl_dir/swp_reset_sync.sv $rtl_dir/swp_tap.sv $rtl_dir/swp_mbist.sv"
run mbist swp_mbist_tb "" $cells $macros $wrappers $bist tb/unit/swp_mbist_tb.sv
run mbist_fault swp_mbist_tb "+fault" $cells $faulty $wrappers $bist tb/unit/swp_mbist_tb.sv

run link_ctrl swp_link_ctrl_tb "" $rtl_dir/swp_link_ctrl.sv tb/unit/swp_link_ctrl_tb.sv

exit $status
