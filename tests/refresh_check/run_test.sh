#!/bin/sh
# Builds the unit bench of the REFRESH clear bus check and runs its three cases: the good one must
# pass with every STATUS read seen, the two bad ones must fail with the check's own message.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-$root/build/refresh_check}
verilator=${VERILATOR:-verilator}
rm -rf "$build" && mkdir -p "$build"
"$verilator" --binary --timing -Wno-fatal --top refresh_clear_bus_check_tb -Mdir "$build/obj" \
    "$root/tb/refresh_clear_bus_check.sv" "$root/tests/refresh_check/refresh_clear_bus_check_tb.sv" \
    > "$build/build.log" 2>&1 || { tail -5 "$build/build.log"; echo "FAIL refresh check: the unit bench does not build"; exit 1; }
status=0
run() {
    "$build/obj/Vrefresh_clear_bus_check_tb" "+case=$1" > "$build/$1.log" 2>&1
    echo $? > "$build/$1.status"
}
run good; run late; run divider
if [ "$(cat "$build/good.status")" -eq 0 ] && grep -q '^PASS .*, 9 STATUS reads seen' "$build/good.log" && ! grep -q 'FAIL' "$build/good.log"; then
    echo "PASS refresh check: good case passes with 9 STATUS reads seen"
else
    echo "FAIL refresh check: good case ($build/good.log)"; status=1
fi
for bad in late:"AHB decode inputs changed at a clk edge between hclk edges" divider:"hclk did not toggle with clk"; do
    name=${bad%%:*}; text=${bad#*:}
    if [ "$(cat "$build/$name.status")" -ne 0 ] && grep -q "FAIL  refresh clear bus check: $text" "$build/$name.log" \
        && ! grep -q '^PASS' "$build/$name.log"; then
        echo "PASS refresh check: case $name fails as it must"
    else
        echo "FAIL refresh check: case $name did not fail with '$text' ($build/$name.log)"; status=1
    fi
done
exit $status
