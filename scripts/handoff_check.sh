#!/bin/bash
# Hand-off check: handoff_check.sh HANDOFF_FOLDER WORK_FOLDER
#
# Each session starts from an empty environment in the work folder and reads only the hand-off
# folder and the kit, as on the integrator's machine. Every PASS and FAIL line goes to the summary,
# and a session that ends without its DONE line counts as failed.
set -uo pipefail

handoff=$(realpath "$1")
work=$(mkdir -p "$2" && realpath "$2")
scripts=$(dirname "$(realpath "$0")")
kit=${HANDOFF_KIT:-/opt/pdk/ihp-sg13g2/libs.ref}
jobs=${HANDOFF_JOBS:-2}
sram=RM_IHPSG13_2P_256x32_c2_bm_bist

rm -rf "$work"/logs "$work"/reports "$work"/home
mkdir -p "$work"/logs "$work"/reports "$work"/home
clean_env=(env -i PATH=/usr/local/bin:/usr/bin:/bin HOME="$work/home" LANG=C.UTF-8 QT_QPA_PLATFORM=offscreen)

# Kit views at each corner
kit_libs() {
  case $1 in
    slow) echo "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib";;
    typ) echo "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib $kit/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib";;
    fast) echo "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $kit/sg13g2_sram/lib/${sram}_fast_1p32V_m55C.lib";;
  esac
}
kit_lefs="$kit/sg13g2_stdcell/lef/sg13g2_tech.lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef $kit/sg13g2_sram/lef/$sram.lef"
kit_gds="$kit/sg13g2_stdcell/gds/sg13g2_stdcell.gds $kit/sg13g2_sram/gds/$sram.gds"

# Port budgets and the modes in which each must have timed ports
budgets_rgc_top="us_* {func bist shift} ds_* {func bist shift} res_* {func bist shift} reg_* {func bist shift}
  scan_* shift test_mode {} rst_n {func bist shift}"
budgets_rgc_lane="smp_* {func bist shift} us_* {func bist shift} res_* {func bist shift} tw_* {func bist shift}
  mbist_* {func bist shift} scan_* shift test_mode {} rst_n {func bist shift}"

# Supply taps of the top from the chip plan (x in um)
taps_vdd="506.67 1560 2613.33 770 2350"
taps_vss="546.67 1600 2653.33 810 2390"

# Checksums
for level in rgc_lane rgc_top; do
  if [ ! -f "$handoff/$level/SHA256SUMS" ]; then
    echo "FAIL $level checksums: missing SHA256SUMS"
  elif (cd "$handoff/$level" && sha256sum --quiet -c SHA256SUMS) > "$work/logs/${level}_sums.log" 2>&1; then
    echo "PASS $level checksums: every file matches SHA256SUMS"
  else
    sed -n "s/^\(.*\): FAILED.*/FAIL $level checksums: \1 does not match SHA256SUMS/p; s/^sha256sum: \(.*\)/FAIL $level checksums: \1/p" "$work/logs/${level}_sums.log"
  fi
done > "$work/logs/sums.out"

# Session list
{
  for level in rgc_lane rgc_top; do
    for mode in func bist shift; do
      for corner in slow typ fast; do
        echo "timing $level $mode $corner"
      done
    done
    echo "abstract $level"
    echo "layout $level"
  done
  for corner in slow fast; do
    echo "xtalk rgc_lane $corner"
  done
} > "$work/sessions"

run_session() {
  kind=$1 level=$2
  log="$work/logs/${*// /_}.log"
  case $kind in
    timing)
      mode=$3 corner=$4
      budgets_name=budgets_$level
      (cd "$work" && "${clean_env[@]}" CHECK_LEVEL=$level CHECK_FOLDER="$handoff/$level" CHECK_LANE_FOLDER="$handoff/rgc_lane" \
        CHECK_CORNER=$corner CHECK_MODE=$mode CHECK_KIT_LIBS="$(kit_libs $corner)" CHECK_BUDGETS="${!budgets_name}" \
        CHECK_REPORT="$work/reports/${level}_${mode}_$corner.rpt" \
        sta -no_init -no_splash -exit "$scripts/handoff_check_timing.tcl") > "$log" 2>&1;;
    xtalk)
      corner=$3
      (cd "$work" && "${clean_env[@]}" CHECK_LANE_FOLDER="$handoff/rgc_lane" CHECK_CORNER=$corner \
        CHECK_KIT_LIBS="$(kit_libs $corner)" sta -no_init -no_splash -exit "$scripts/handoff_check_xtalk.tcl") > "$log" 2>&1;;
    abstract)
      if [ $level = rgc_top ]; then layer=TopMetal2 vdd=$taps_vdd vss=$taps_vss; else layer=TopMetal1 vdd= vss=; fi
      (cd "$work" && "${clean_env[@]}" CHECK_LEVEL=$level CHECK_FOLDER="$handoff/$level" CHECK_LANE_FOLDER="$handoff/rgc_lane" \
        CHECK_KIT_LEFS="$kit_lefs" CHECK_SUPPLY_LAYER=$layer CHECK_TAPS_VDD="$vdd" CHECK_TAPS_VSS="$vss" \
        openroad -no_init -no_splash -exit "$scripts/handoff_check_abstract.tcl") > "$log" 2>&1;;
    layout)
      if [ $level = rgc_top ]; then
        cells="rgc_lane:4 $sram:20" references="$kit_gds $handoff/rgc_lane/rgc_lane.gds"
      else
        cells="$sram:4" references="$kit_gds"
      fi
      (cd "$work" && "${clean_env[@]}" klayout -b -r "$scripts/handoff_check_gds.py" -rd level=$level -rd folder="$handoff/$level" \
        -rd lef="$handoff/$level/$level.lef" -rd cells="$cells" -rd references="$references") > "$log" 2>&1;;
  esac
  grep -E '^(PASS|FAIL) ' "$log"
  grep -q '^DONE ' "$log" || echo "FAIL $*: the session ended without its DONE line (see $log)"
}
export -f run_session kit_libs
export work handoff scripts kit sram kit_lefs kit_gds budgets_rgc_top budgets_rgc_lane taps_vdd taps_vss
export clean_env_text="${clean_env[*]}"

# Sessions, two at a time
# The array of the clean environment does not pass through export, so each worker builds it again.
xargs -P "$jobs" -L 1 bash -c 'clean_env=($clean_env_text); run_session "$@"' session < "$work/sessions" > "$work/logs/sessions.out"

cat "$work/logs/sums.out" "$work/logs/sessions.out" > "$work/summary.txt"
passed=$(grep -c '^PASS ' "$work/summary.txt")
failed=$(grep -c '^FAIL ' "$work/summary.txt")
grep '^FAIL ' "$work/summary.txt"
echo "handoff-check: $passed passed, $failed failed; summary in $work/summary.txt, path reports in $work/reports"
[ "$failed" -eq 0 ]
