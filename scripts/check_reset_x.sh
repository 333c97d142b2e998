#!/bin/sh
# Four-state reset simulation of the synthesized netlist in Icarus

netlist=${1:-build/srg/synth.v}
# An ECO's run names its patched bench and a folder of its own
bench=${RESET_X_BENCH:-tb/srg_reset_x_tb.sv}
out=${RESET_X_OUT:-build/checks/reset_x/$(basename "$netlist" .v)}

fail() {
    echo "FAIL check_reset_x: $1"
    exit 1
}

[ -f "$netlist" ] || fail "netlist $netlist not found"
[ -f "$bench" ] || fail "bench $bench not found"
ls models/*.v > /dev/null 2>&1 || fail "no macro models in models/"
scripts/sim_cells.sh "$out/cells" || fail "cell models not prepared"

if ! iverilog -g2012 -o "$out/sim.vvp" -s srg_reset_x_tb \
    "$bench" "$netlist" models/*.v "$out"/cells/*.v > "$out/compile.log" 2>&1; then
    grep -v 'sorry: ifnone' "$out/compile.log" | head -20
    fail "compile failed, see $out/compile.log"
fi

vvp -n "$out/sim.vvp" > "$out/sim.log" 2>&1
grep -E '^(PASS|FAIL) check_reset_x' "$out/sim.log" || fail "simulation ended without a verdict, see $out/sim.log"
grep -q '^PASS check_reset_x' "$out/sim.log"
