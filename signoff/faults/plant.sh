#!/bin/sh
# ----------------------------------------------------------------------------
# plant.sh : one deliberate fault in the linked build
# ----------------------------------------------------------------------------

set -eu

faults=$(dirname "$0")
design=ihp-sg13g2/htp/${FLOW_VARIANT:-base}
results=build/faults/flow/results/$design
reports=build/faults/flow/reports/$design

plant_db() {
    "$faults/link_build.sh" "results/$2"
    PLANT_FAULT=$1 PLANT_ODB=$results/$2 \
        openroad -no_init -threads 1 -exit "$faults/plant_db.tcl"
}

case ${1:-} in
    withdrawn_netlist)
        "$faults/link_build.sh" results/6_final.v
        sed '0,/RM_IHPSG13_1P_512x32_c2_bm_bist /s//RM_IHPSG13_1P_1024x32_c2_bm_bist /' \
            "$results/6_final.v" > "$results/6_final.v.planted"
        grep -q RM_IHPSG13_1P_1024x32 "$results/6_final.v.planted"
        mv -f "$results/6_final.v.planted" "$results/6_final.v"
        ;;
    withdrawn_gds)
        "$faults/link_build.sh" results/6_final.gds
        "${PYTHON_EXE:?PYTHON_EXE is not set}" "$faults/plant_gds.py" "$results/6_final.gds"
        ;;
    scan_register_bypassed)
        "$faults/link_build.sh" results/6_final.v reports/scan_chains.txt
        tclsh "$faults/break_chain.tcl" "$results/6_final.v" "$reports/scan_chains.txt" 0
        ;;
    macro_flipped)
        plant_db macro_flipped 3_3_place_gp.odb
        ;;
    scan_input_open)
        plant_db scan_input_open 6_final.odb
        ;;
    macros_abut)
        plant_db macros_abut 6_final.odb
        ;;
    clock_pin_open)
        plant_db clock_pin_open 6_final.odb
        ;;
    *)
        echo "usage: plant.sh withdrawn_netlist|withdrawn_gds|scan_register_bypassed|macro_flipped|macros_abut|scan_input_open|clock_pin_open"
        exit 1
        ;;
esac
