#!/bin/sh
# Targets that sign-off does not measure: SLVT share, outline and utilization, static IR drop
#
#   tests/targets/run.sh [--out DIR] check DATABASE.odb [FLOORPLAN.odb]
#   tests/targets/run.sh [--out DIR] ir DATABASE.odb --activity FILE --scope SCOPE [--bumps CSV] [--spef FILE]
#   tests/targets/run.sh [--out DIR] ir DATABASE.odb --activity-default RATE
#   tests/targets/run.sh [--out DIR] cases PLACED.odb
set -e
cd "$(dirname "$0")/../.."
project=$(pwd)

out=
ir_script=
if [ "$1" = "--out" ]; then
  out=$2
  shift 2
fi
mode=$1
database=$2
[ -n "$mode" ] && [ -f "$database" ] || {
  sed -n '4,7p' "$0" | sed 's/^# *//'
  exit 2
}
database=$(realpath "$database")
shift 2
stem=$(basename "$database" .odb)
out=$(realpath -m "${out:-build/targets/${mode}_$stem}")
mkdir -p "$out"

openroad_run() {
  openroad -exit -no_init -no_splash -threads "${NUM_CORES:-4}" "$@"
}

# check_targets.tcl on a database; the floorplan database defaults to the one beside it
run_check() {
  SWP_DB=$1 SWP_FLOORPLAN_DB=${2:-$(dirname "$1")/2_floorplan.odb} \
    openroad_run flow/scripts/check_targets.tcl > "$3" 2>&1
}

# ir_check.tcl with the options of the ir mode
run_ir() {
  log=$1
  ir_database=$2
  shift 2
  activity= scope= rate= bumps= spef=
  while [ $# -gt 0 ]; do
    case $1 in
      --activity) activity=${2:+$(realpath -m "$2")}; shift 2 ;;
      --scope) scope=$2; shift 2 ;;
      --activity-default) rate=$2; shift 2 ;;
      --bumps) bumps=${2:+$(realpath -m "$2")}; shift 2 ;;
      --spef) spef=${2:+$(realpath -m "$2")}; shift 2 ;;
      *) echo "unknown option $1"; exit 2 ;;
    esac
  done
  mkdir -p "$(dirname "$log")"
  SWP_DB=$ir_database SWP_ACTIVITY=$activity SWP_ACTIVITY_SCOPE=$scope SWP_ACTIVITY_DEFAULT=$rate \
    SWP_BUMPS=$bumps SWP_SPEF=$spef SWP_IR_OUT=$(dirname "$log") \
    openroad_run "${ir_script:-flow/scripts/ir_check.tcl}" > "$log" 2>&1
}

# verdict lines of a log
verdicts() {
  grep -E "^(PASS|FAIL|ESTIMATE) |^(TARGETS|IR) |^(power|activity|this database):" "$1" || true
}

case $mode in
  check)
    status=0
    run_check "$database" "$1" "$out/check.log" || status=$?
    verdicts "$out/check.log"
    [ $status -eq 0 ] || { grep "^Error" "$out/check.log" | head -n 5; exit 1; }
    ;;

  ir)
    status=0
    run_ir "$out/ir.log" "$database" "$@" || status=$?
    verdicts "$out/ir.log"
    [ $status -eq 0 ] || { grep "^Error" "$out/ir.log" | head -n 5; exit 1; }
    ;;

  cases)
    # Each bad input must fail with its own verdict line and a non-zero exit.
    floorplan=$(dirname "$database")/2_floorplan.odb
    bump_table=$(dirname "$database")/bumps.csv
    cases=tests/cases/targets
    missed=0

    expect() {
      name=$1
      pattern=$2
      status=$3
      log=$4
      line=$(grep -m 1 -E "$pattern" "$log" || true)
      if [ "$status" -ne 0 ] && [ -n "$line" ]; then
        echo "case $name: fails as it must: $line"
      else
        echo "case $name: NOT CAUGHT (exit $status, no line matching '$pattern'), see $log"
        missed=$((missed + 1))
      fi
    }

    # database edits
    edit() {
      cat > "$out/$1.tcl" <<EOF
read_db $2
source $project/$cases/$1.tcl
write_db $out/$1.odb
EOF
      openroad_run "$out/$1.tcl" > "$out/$1_edit.log" 2>&1
    }

    edit slvt_over "$database"
    status=0
    run_check "$out/slvt_over.odb" "$floorplan" "$out/slvt_over.log" || status=$?
    expect slvt_over "^FAIL slvt_share" $status "$out/slvt_over.log"

    for name in outline_four_to_one core_shrunk; do
      edit $name "$floorplan"
      status=0
      run_check "$out/$name.odb" "$out/$name.odb" "$out/$name.log" || status=$?
      pattern="^FAIL utilization"
      [ $name = outline_four_to_one ] && pattern="^FAIL outline"
      expect $name "$pattern" $status "$out/$name.log"
    done

    status=0
    run_ir "$out/ir_no_activity/ir.log" "$database" || status=$?
    expect ir_no_activity "^FAIL ir_drop: no activity file" $status "$out/ir_no_activity/ir.log"

    status=0
    run_ir "$out/ir_ports_only/ir.log" "$database" --activity $cases/ports_only.vcd --scope swp_port_tb/dut || status=$?
    expect ir_ports_only "^FAIL ir_drop: the activity file gives only" $status "$out/ir_ports_only/ir.log"

    # bump table moved half a pitch along the tile, off every strap
    awk -F, 'NR == 1 { print; next } { printf "%s,%.3f,%s,%.3f\n", $1, $2 + 25, $3, $4 + 25 }' \
      "$bump_table" > "$out/bumps_shifted.csv"
    status=0
    run_ir "$out/ir_bumps_shifted/ir.log" "$database" --activity $cases/ports_only.vcd --scope swp_port_tb/dut \
      --bumps "$out/bumps_shifted.csv" || status=$?
    expect ir_bumps_shifted "^FAIL ir_drop: [0-9]+ bumps" $status "$out/ir_bumps_shifted/ir.log"

    edit supply_floating "$database"
    status=0
    run_ir "$out/ir_supply_floating/ir.log" "$out/supply_floating.odb" --activity-default 0.1 \
      --bumps "$bump_table" || status=$?
    expect ir_supply_floating "^FAIL ir_drop: [0-9]+ supply pins" $status "$out/ir_supply_floating/ir.log"

    # ir_check.tcl run behind a case that keeps one macro's figure from the solver
    ir_script=$out/ir_macro_power_lost.tcl
    printf 'source %s\nsource %s\n' "$project/$cases/ir_macro_power_lost.tcl" "$project/flow/scripts/ir_check.tcl" \
      > "$ir_script"
    status=0
    run_ir "$out/ir_macro_power_lost/ir.log" "$database" --activity-default 0.1 --bumps "$bump_table" || status=$?
    ir_script=
    expect ir_macro_power_lost "^FAIL ir_drop: solver total power" $status "$out/ir_macro_power_lost/ir.log"

    status=0
    run_ir "$out/ir_estimate/ir.log" "$database" --activity-default 0.1 || status=$?
    expect ir_estimate "^ESTIMATE ir_drop_VDD" $status "$out/ir_estimate/ir.log"
    verdicts "$out/ir_estimate/ir.log"

    # only the two bump columns at the left end, with every pin toggling
    SWP_DB=$database SWP_VCD=$out/uniform.vcd openroad_run tests/targets/uniform_activity.tcl > "$out/uniform.log" 2>&1
    awk -F, 'NR == 1 || $2 < 100' "$bump_table" > "$out/bumps_left.csv"
    status=0
    run_ir "$out/ir_bumps_left/ir.log" "$database" --activity "$out/uniform.vcd" --scope swp_port_tb/dut \
      --bumps "$out/bumps_left.csv" || status=$?
    expect ir_bumps_left "^FAIL ir_drop_VDD" $status "$out/ir_bumps_left/ir.log"
    verdicts "$out/ir_bumps_left/ir.log"

    if [ $missed -eq 0 ]; then
      echo "CASES PASS"
    else
      echo "CASES FAIL: $missed bad inputs not caught"
      exit 1
    fi
    ;;

  *)
    echo "unknown mode $mode"
    exit 2
    ;;
esac
