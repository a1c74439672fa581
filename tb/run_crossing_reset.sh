#!/bin/sh
# ----------------------------------------------------------------------------
# run_crossing_reset.sh : crossing FIFO reset sweep in Icarus
# ----------------------------------------------------------------------------

set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:-$root/build/crossing_reset}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
mkdir -p "$out"
out=$(cd "$out" && pwd)
cd "$root"

# The clock gate wrapper needs the kit's cell model. Icarus cannot read its
# timing checks, so specify blocks are dropped.
if ! iverilog -g2012 -gno-specify -DFUNCTIONAL -s crossing_reset_tb -o "$out/crossing_reset.vvp" \
        tb/crossing_reset_tb.sv rtl/htp_sync.sv rtl/htp_clock_gate.sv rtl/ring_bridge.sv \
        "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
        "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" > "$out/compile.log" 2>&1; then
    cat "$out/compile.log"
    echo "CROSSING_RESET FAIL: Icarus could not build the simulation"
    exit 1
fi

if ! vvp -n "$out/crossing_reset.vvp" > "$out/sim.log" 2>&1; then
    cat "$out/sim.log"
    echo "CROSSING_RESET FAIL: the simulation stopped with an error"
    exit 1
fi
cat "$out/sim.log"

if grep -q "CROSSING_RESET FAIL" "$out/sim.log" || ! grep -q "^CROSSING_RESET PASS" "$out/sim.log"; then
    exit 1
fi
