#!/usr/bin/env bash
# usage: check_reset_x.sh WORK_DIR [RTL_DIR]
set -u -o pipefail

work=${1:?work directory}
rtl=${2:-rtl}
mkdir -p "$work"

if ! command -v iverilog >/dev/null || ! command -v vvp >/dev/null; then
    echo "check_reset_x: FAIL, iverilog or vvp not found"
    exit 1
fi

sources=("$rtl"/*.sv models/*.sv tb/asap7_clock_cells.sv tb/plover_rsu_reset_tb.sv)
for file in "${sources[@]}"; do
    [ -f "$file" ] || { echo "check_reset_x: FAIL, $file missing"; exit 1; }
done

# Icarus reports what it cannot sample as a sensitivity to the whole vector, which is harmless
# here, so those notes are kept in the log but not shown.
iverilog -g2012 -o "$work/bench.vvp" -s plover_rsu_reset_tb "${sources[@]}" >"$work/compile.log" 2>&1
status=$?
if [ $status -ne 0 ] || grep -qiE "error|assert" "$work/compile.log"; then
    grep -v "sorry: constant selects" "$work/compile.log" | head -40
    echo "check_reset_x: FAIL, Icarus cannot read the design (log in $work/compile.log)"
    exit 1
fi

failed=0
for start in both core cfg; do
    log="$work/start_$start.log"
    timeout 600 vvp -n "$work/bench.vvp" "+start=$start" >"$log" 2>&1
    status=$?
    grep "^reset_x:" "$log"
    if [ $status -ne 0 ] || grep -qE "VVP ERROR|error" "$log" || ! grep -q "^reset_x: PASS start=$start\$" "$log"; then
        echo "check_reset_x: FAIL, start=$start (exit $status, log in $log)"
        failed=1
    fi
done

if [ $failed -ne 0 ]; then
    echo "check_reset_x: FAIL"
    exit 1
fi
echo "check_reset_x: PASS"
