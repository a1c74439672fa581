#!/bin/sh
# ----------------------------------------------------------------------------
# run_scan_shift.sh : scan shift simulation of the gate-level netlist
# ----------------------------------------------------------------------------

set -eu

fail() {
    echo "SCAN_SHIFT FAIL: $*"
    exit 1
}

[ $# -eq 2 ] || fail "usage: run_scan_shift.sh NETLIST CHAINS_REPORT"

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=$(realpath "$1") || fail "netlist $1 not found"
report=$(realpath "$2") || fail "chain report $2 not found"
[ -f "$netlist" ] || fail "netlist $1 not found"
[ -f "$report" ] || fail "chain report $2 not found"
kit=${PDK_ROOT:-}/ihp-sg13g2/libs.ref
[ -d "$kit/sg13g2_stdcell/verilog" ] || fail "no IHP cell models under PDK_ROOT"

for tool in iverilog vvp timeout; do
    command -v $tool > /dev/null || fail "$tool is not installed"
done

out=${SCAN_SHIFT_DIR:-$root/build/scan/shift}
rm -rf "$out"
mkdir -p "$out"

# ----------------------------------------------------------------------------
# Chain lengths
# ----------------------------------------------------------------------------

lengths=$(awk '$1 == "chain" { if ($2 != count) exit 1; list = list sep $4; sep = ","; count++ }
               END { if (count != 8) exit 1; print list }' "$report") \
    || fail "$report does not list chains 0 to 7 in order"

# ----------------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------------

# In Icarus, a register behind more clock buffers or a clock gate than its
# driver samples the driver's new Q in the same time step, because the
# kit's models switch in zero time. Every register's Q is given 0.1 ns in a
# copy of the models, which is far below the 40 ns shift period.
cells=$kit/sg13g2_stdcell/verilog
sed -E 's/^([[:space:]]*)buf \((Q|Q_N), (int_fwire_IQN?)\);/\1buf #(0.1) (\2, \3);/' \
    "$cells/sg13g2_stdcell.v" > "$out/sg13g2_stdcell_delayed.v"
outputs=$(grep -cE 'buf \((Q|Q_N), int_fwire_IQN?\);' "$cells/sg13g2_stdcell.v" || true)
delayed=$(grep -cE 'buf #\(0\.1\) \((Q|Q_N), int_fwire_IQN?\);' "$out/sg13g2_stdcell_delayed.v" || true)
[ "$outputs" -gt 0 ] && [ "$outputs" -eq "$delayed" ] \
    || fail "register outputs of the cell models could not be delayed ($delayed of $outputs)"

# SRAM models from the project's view of the kit, else from the kit
sram=$root/build/kit/sg13g2_sram/verilog
[ -d "$sram" ] || sram=$kit/sg13g2_sram/verilog
macros=""
for shape in $(grep -oE '^[[:space:]]*RM_IHPSG13_[A-Za-z0-9_]+' "$netlist" | sort -u); do
    [ -f "$sram/$shape.v" ] || fail "no model of $shape in $sram"
    macros="$macros $sram/$shape.v"
done
[ -n "$macros" ] && macros="$macros $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# Specify blocks are left out, since Icarus cannot read the kit's timing
# checks, and the SRAM models need FUNCTIONAL.
if ! iverilog -g2012 -gno-specify -DFUNCTIONAL -s scan_shift_tb -o "$out/scan_shift.vvp" \
        "$root/tb/scan_shift_tb.sv" "$netlist" $macros \
        "$out/sg13g2_stdcell_delayed.v" "$cells/sg13g2_udp.v" > "$out/compile.log" 2>&1; then
    tail -20 "$out/compile.log"
    fail "Icarus could not build the simulation, see $out/compile.log"
fi

if ! timeout 1200 vvp -n "$out/scan_shift.vvp" "+lengths=$lengths" > "$out/sim.log" 2>&1; then
    tail -20 "$out/sim.log"
    fail "the simulation stopped with an error or ran past 20 minutes"
fi
grep '^SCAN_SHIFT' "$out/sim.log" || true

if grep -q "^SCAN_SHIFT FAIL" "$out/sim.log" || ! grep -q "^SCAN_SHIFT PASS: 8 chains" "$out/sim.log"; then
    exit 1
fi
