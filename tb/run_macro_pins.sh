#!/bin/sh
# ----------------------------------------------------------------------------
# run_macro_pins.sh : SRAM pin timing under rst_n in Icarus
# ----------------------------------------------------------------------------

set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:-$root/build/macro_pins}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
mkdir -p "$out"
out=$(cd "$out" && pwd)
cd "$root"

# RTL in the order of design.json, else every file in rtl/
if [ -f design.json ]; then
    rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
    rtl=$(ls rtl/*.sv)
fi

# The kit's cell models carry timing checks that Icarus cannot read, so
# specify blocks are dropped, and the SRAM models need FUNCTIONAL.
if ! iverilog -g2012 -gno-specify -DFUNCTIONAL -s macro_pins_tb -o "$out/macro_pins.vvp" \
        tb/macro_pins_tb.sv $rtl \
        "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
        "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" \
        "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
        "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" > "$out/compile.log" 2>&1; then
    cat "$out/compile.log"
    echo "MACRO_PINS FAIL: Icarus could not build the simulation"
    exit 1
fi

if ! vvp -n "$out/macro_pins.vvp" > "$out/sim.log" 2>&1; then
    cat "$out/sim.log"
    echo "MACRO_PINS FAIL: the simulation stopped with an error"
    exit 1
fi
cat "$out/sim.log"

if grep -q "MACRO_PINS FAIL" "$out/sim.log" || ! grep -q "^MACRO_PINS PASS" "$out/sim.log"; then
    exit 1
fi
