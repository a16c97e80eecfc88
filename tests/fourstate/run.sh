#!/bin/sh
# Four-state reset simulation of swp_port in Icarus
#
#   tests/fourstate/run.sh [--override FILE]... [--out DIR] elaborated   RTL as Yosys writes it (default)
#   tests/fourstate/run.sh [--override FILE]... [--out DIR] rtl          RTL read by Icarus itself
#   tests/fourstate/run.sh [--out DIR] netlist NETLIST.v                 gate netlist on the kit's cell models
#   tests/fourstate/run.sh [--case NAME] [--out DIR] netlist DATABASE.odb  netlist written from a database
#
# --override puts FILE in place of the rtl/ file of the same name. --case
# applies the database edit tests/cases/fourstate/NAME.tcl before the netlist is written.
set -e
cd "$(dirname "$0")/../.."

overrides_files=
case_name=
out=
while [ $# -gt 0 ]; do
  case $1 in
    --override) overrides_files="$overrides_files $2"; shift 2 ;;
    --case) case_name=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) break ;;
  esac
done
mode=${1:-elaborated}
out=${out:-build/fourstate/$mode}
mkdir -p "$out"

# sources, package first, overrides by file name
sources=rtl/swp_pkg.sv
for file in rtl/*.sv; do
  [ "$file" = rtl/swp_pkg.sv ] && continue
  for replacement in $overrides_files; do
    [ "$(basename "$replacement")" = "$(basename "$file")" ] && file=$replacement
  done
  sources="$sources $file"
done
macros="tb/macros/fakeram_256x128.sv tb/macros/fakeram7_2048x39.sv tb/macros/fakeregfile_64x64.sv"
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

plusargs=
case $mode in
  rtl)
    design="$sources tb/cells/ICGx1_ASAP7_75t_R.sv $macros"
    ;;
  elaborated)
    yosys -m slang -p "read_slang -D SYNTHESIS --compat=vcs --ignore-assertions --top swp_port $sources \
      tb/cells/ICGx1_ASAP7_75t_R.sv $macros --blackboxed-module ICGx1_ASAP7_75t_R \
      --blackboxed-module fakeram_256x128 --blackboxed-module fakeram7_2048x39 \
      --blackboxed-module fakeregfile_64x64; hierarchy -top swp_port; proc; bwmuxmap; opt_clean; \
      write_verilog -noattr $out/swp_port_elaborated.v" > "$out/yosys.log" 2>&1 \
      || { grep -i error "$out/yosys.log" | head -n 20; exit 1; }
    design="rtl/swp_pkg.sv $out/swp_port_elaborated.v tb/cells/ICGx1_ASAP7_75t_R.sv $macros"
    ;;
  netlist)
    [ -f "$2" ] || { echo "no netlist given"; exit 2; }
    netlist=$2
    edit=
    if [ -n "$case_name" ]; then
      edit=tests/cases/fourstate/$case_name.tcl
      [ -f "$edit" ] || { echo "no case $edit"; exit 2; }
    fi
    case $netlist in
      *.odb)
        netlist=$out/netlist.v
        SWP_DB=$2 SWP_NETLIST=$netlist SWP_EDIT=$edit \
          openroad -no_init -exit -threads "${NUM_CORES:-4}" tests/write_netlist.tcl > "$out/export.log" 2>&1 \
          || { tail -n 20 "$out/export.log"; echo "FOURSTATE FAIL (no netlist from $2)"; exit 1; }
        grep "^edit:" "$out/export.log" || true
        ;;
      *)
        [ -z "$case_name" ] || { echo "--case needs a database"; exit 2; }
        ;;
    esac
    sed -E 's/\b([A-Za-z0-9]+)_ASAP7_75t_(L|SL)\b/\1_ASAP7_75t_R/g' "$netlist" > "$out/netlist_sim.v"
    plusargs=+skip_mbist_done
    design="rtl/swp_pkg.sv $out/netlist_sim.v $models/asap7sc7p5t_AO_RVT_TT_201020.v \
      $models/asap7sc7p5t_INVBUF_RVT_TT_201020.v $models/asap7sc7p5t_OA_RVT_TT_201020.v \
      $models/asap7sc7p5t_SEQ_RVT_TT_220101.v $models/asap7sc7p5t_SIMPLE_RVT_TT_201020.v $macros"
    ;;
  *)
    echo "unknown mode $mode"
    exit 2
    ;;
esac

iverilog -g2012 -o "$out/fourstate.vvp" -s swp_port_fourstate_tb $design \
  tests/fourstate/swp_port_fourstate_tb.sv > "$out/compile.log" 2>&1 \
  || { grep -v "ifnone" "$out/compile.log" | head -n 30; echo "FOURSTATE FAIL (Icarus could not compile, see $out/compile.log)"; exit 1; }

timeout 1200 vvp -n "$out/fourstate.vvp" $plusargs > "$out/fourstate.log" 2>&1 || true
grep "^FOURSTATE FAIL " "$out/fourstate.log" || true
grep "^four-state:" "$out/fourstate.log" || true
result=$(grep "^FOURSTATE \(PASS\|FAIL\)$" "$out/fourstate.log" | tail -n 1)
echo "${result:-FOURSTATE FAIL (no result, see $out/fourstate.log)}"
[ "$result" = "FOURSTATE PASS" ]
