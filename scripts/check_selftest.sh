#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

slice_dir=${SLICE_DIR:-build/mle_slice}
top_dir=${TOP_DIR:-build/mle_top}
out=${SELFTEST_DIR:-build/targets/selftest}
jobs=${JOBS:-4}
export STAGE=${STAGE:-4_place}
export NUM_THREADS=1
mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.rc

# CASES
# Name, level, settings for the check and what its log must show. The clean
# runs must pass. Every other run must fail with its message, which the check
# prints only in its verdict, so a damage script that breaks off cannot pass.
cases=(
  "clean_slice|mle_slice||targets met"
  "clean_top|mle_top||targets met"
  "missing_stage|mle_slice|STAGE=9_missing|no database .*/9_missing\.odb"
  "routing_layer|mle_slice|CHECK_DAMAGE=tests/cases/floorplan_routing_layer.tcl|^FAIL pin scan_en is on M7, above its top layer"
  "utilization|mle_slice|CHECK_DAMAGE=tests/cases/floorplan_utilization.tcl|^FAIL starting utilization [0-9.]+% is not within 2 points of 53%"
  "keepout|mle_slice|CHECK_DAMAGE=tests/cases/floorplan_keepout.tcl|^FAIL macro u_ds\.u_ram has no keep-out of 1\.08 um"
  "macro_overlap|mle_slice|CHECK_DAMAGE=tests/cases/floorplan_macro_overlap.tcl|^FAIL 1 cells overlap macros"
  "rotated_slice|mle_top|CHECK_DAMAGE=tests/cases/floorplan_rotated_slice.tcl|^FAIL macro u_slice3 is rotated"
  "channel|mle_top|CHECK_DAMAGE=tests/cases/floorplan_channel.tcl|^FAIL channel between S2 and S3 is 20\.00 um"
  "pin_side|mle_top|CHECK_DAMAGE=tests/cases/floorplan_pin_side.tcl|^FAIL pin hdr_valid is not on its edge of the L"
  "scan_chain|mle_slice|CHECK_DAMAGE=tests/cases/floorplan_scan_chain.tcl|^FAIL chain 0 does not reach scan_out\[0\]"
  "scan_clock|mle_slice|CHECK_DAMAGE=tests/cases/floorplan_scan_clock.tcl|^FAIL chain 0 runs on clk ring_clk, not clk"
  "slvt_share|mle_slice|CHECK_DAMAGE=tests/cases/floorplan_slvt_share.tcl|^FAIL SLVT share [0-9.]+% of [0-9]+ cells is above 32%"
  "leg_length|mle_top|CHECK_DAMAGE=tests/cases/floorplan_leg_length.tcl|^FAIL south leg [0-9.]+ um is [0-9.]+ times the west leg 650\.00 um, not 1\.8 to 2\.2"
  "slice_outline|mle_slice|CHECK_DAMAGE=tests/cases/floorplan_slice_outline.tcl|^FAIL slice outline is not a rectangle"
  "signal_layer_open|mle_top|CHECK_DAMAGE=tests/cases/floorplan_signal_layer_open.tcl|^FAIL M8 is in the routing range but not closed to signals"
  "scan_port_load|mle_slice|CHECK_DAMAGE=tests/cases/floorplan_scan_port_load.tcl|^FAIL scan source scan_in\[0\] reaches [^ ]+, which is no scan input"
)

# RUNS
for entry in "${cases[@]}"; do
  IFS='|' read -r name level settings expect <<< "$entry"
  dir=$slice_dir
  [ "$level" = mle_top ] && dir=$top_dir
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  (
    env $settings DESIGN=$level OUT_DIR=$dir openroad -exit scripts/check_floorplan.tcl > "$out/$name.log" 2>&1
    echo $? > "$out/$name.rc"
  ) &
done
wait

# VERDICT
passed=0
failed=0
for entry in "${cases[@]}"; do
  IFS='|' read -r name level settings expect <<< "$entry"
  status=$(cat "$out/$name.rc")
  if [[ $name == clean_* ]]; then
    if [ "$status" -eq 0 ] && grep -qE "$expect" "$out/$name.log"; then
      echo "PASS $name: $(tail -n 1 "$out/$name.log")"
      passed=$((passed + 1))
    else
      echo "FAIL $name: the check fails on the undamaged $level database"
      grep '^FAIL' "$out/$name.log" | head -n 5
      failed=$((failed + 1))
    fi
  elif [ "$status" -ne 0 ] && grep -qE "$expect" "$out/$name.log"; then
    echo "PASS $name: $(grep -E "$expect" "$out/$name.log" | head -n 1)"
    passed=$((passed + 1))
  else
    echo "FAIL $name: exit status $status, no line matching '$expect'"
    tail -n 5 "$out/$name.log"
    failed=$((failed + 1))
  fi
done
echo "selftest: $passed passed, $failed failed (logs in $out)"
[ $failed -eq 0 ]
