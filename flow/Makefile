# ----------------------------------------------------------------------------
# Makefile : HTP physical flow through placement
# ----------------------------------------------------------------------------
#
# Run from the repository root: make -f flow/Makefile TARGET

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

include $(ROOT)/flow/config.mk

NUM_CORES    ?= 8
FLOW_VARIANT ?= base
WORK_HOME    ?= build/flow
PYTHON_EXE   ?= /opt/eda/bin/python3

ORFS    = $(MAKE) --no-print-directory -C $(ROOT) -f $(FLOW_HOME)/Makefile \
          DESIGN_CONFIG=flow/config.mk WORK_HOME=$(WORK_HOME) \
          FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES)
RESULTS = $(WORK_HOME)/results/ihp-sg13g2/htp/$(FLOW_VARIANT)
REPORTS = $(WORK_HOME)/reports/ihp-sg13g2/htp/$(FLOW_VARIANT)
LOGS    = $(WORK_HOME)/logs/ihp-sg13g2/htp/$(FLOW_VARIANT)
KIT     = build/kit/sg13g2_sram
OPENROAD = openroad -no_init -threads $(NUM_CORES) -exit

export FLOW_VARIANT WORK_HOME NUM_CORES

.PHONY: kit synth floorplan place scan cts route eco eco-patch finish ci-place check-sdc check-layout check-floorplan \
        check-withdrawn print-placed-db place-report image route-estimate ir-sources check-sources clock-skew views clean-flow \
        adopt-stamps

# The stamps take every result present as made, so a recipe that fails
# leaves none.
.DELETE_ON_ERROR:

# ----------------------------------------------------------------------------
# Kit view
# ----------------------------------------------------------------------------

kit:
	@+$(call stamp,check,kit)
	$(MAKE) --no-print-directory -f flow/Makefile $(KIT)/.complete

$(KIT)/.complete: scripts/make_sram_view.sh
	scripts/make_sram_view.sh $(KIT)
	touch $@

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# ORFS makes these for the project's rules below. Named here without a
# recipe, they let make -n plan past them on a build that lacks them.
$(RESULTS)/1_synth.odb $(RESULTS)/3_6_place_repair_timing.odb $(RESULTS)/5_2_route.odb:

synth: kit
	@+$(call stamp,check,synth)
	+$(ORFS) synth
	@+$(call stamp,check,synth_units)
	$(MAKE) --no-print-directory -f flow/Makefile $(REPORTS)/synth_units.txt

$(REPORTS)/synth_units.txt: $(RESULTS)/1_synth.odb flow/unit_cells.tcl
	$(OPENROAD) flow/unit_cells.tcl

floorplan: synth
	@+$(call stamp,check,floorplan)
	+$(ORFS) floorplan

place: floorplan
	@+$(call stamp,check,place)
	+$(ORFS) place
	+$(ORFS) place_repair_timing
	@+$(call stamp,check,place_summary)
	$(MAKE) --no-print-directory -f flow/Makefile $(REPORTS)/place_summary.txt

$(REPORTS)/place_summary.txt: $(RESULTS)/3_6_place_repair_timing.odb flow/place_report.tcl
	PLACE_ODB=$< $(MAKE) --no-print-directory -f flow/Makefile place-report

place-report:
	$(OPENROAD) flow/place_report.tcl > $(REPORTS)/place_summary.txt

# Chains are stitched on the repaired placement, which the clock tree step
# then reads in place of the stock 3_place.odb.
scan: place
	@+$(call stamp,check,scan)
	$(MAKE) --no-print-directory -f flow/Makefile $(RESULTS)/3_7_place_scan.odb

$(RESULTS)/3_7_place_scan.odb: $(RESULTS)/3_6_place_repair_timing.odb flow/scan_stitch.tcl
	SCAN_IN_ODB=$< SCAN_OUT_ODB=$@ SCAN_REPORT=$(REPORTS)/scan_chains.txt \
	    $(OPENROAD) flow/scan_stitch.tcl > $(LOGS)/3_7_place_scan.log 2>&1 || \
	    { tail -20 $(LOGS)/3_7_place_scan.log; exit 1; }
	cp $@ $(RESULTS)/3_place.odb

cts: scan
	@+$(call stamp,check,cts)
	+$(ORFS) cts

# The ECO stage repairs the routed database's last timing and electrical
# misses in two rounds, each timed on its own extraction of the round
# before: 5_2_eco_1.odb, then 5_2_eco.odb. A round with nothing to repair
# copies its input. Routing the whole block again in the second round can
# push a few long nets over their slew limit (run r28), so a metal-only
# patch on the second round's extraction buffers those and routes only
# their nets, then fills, in place of the stock fill step, so that the last
# call finds 5_3_fillcell.odb up to date.
route: cts
	@+$(call stamp,check,route)
	+$(ORFS) $(RESULTS)/5_2_route.odb
	@+$(call stamp,check,eco)
	$(MAKE) --no-print-directory -f flow/Makefile $(RESULTS)/5_2_eco.odb
	@+$(call stamp,check,patch)
	$(MAKE) --no-print-directory -f flow/Makefile $(RESULTS)/5_3_fillcell.odb
	+$(ORFS) route

eco: $(RESULTS)/5_3_fillcell.odb

$(RESULTS)/5_2_eco.odb: $(RESULTS)/5_2_route.odb flow/eco.tcl
	ECO_IN=$< ECO_SDC=$(RESULTS)/5_1_grt.sdc ECO_OUT=$(RESULTS)/5_2_eco_1.odb ECO_TAG=eco_1 \
	    ECO_REPORT=$(REPORTS) $(OPENROAD) flow/eco.tcl > $(LOGS)/5_2_eco_1.log 2>&1 || \
	    { tail -20 $(LOGS)/5_2_eco_1.log; exit 1; }
	grep '^ECO' $(LOGS)/5_2_eco_1.log
	rm -f $(REPORTS)/eco_2_after.spef*
	ECO_IN=$(RESULTS)/5_2_eco_1.odb ECO_SDC=$(RESULTS)/5_1_grt.sdc ECO_OUT=$(RESULTS)/5_2_eco.odb \
	    ECO_FILLED=$(RESULTS)/5_2_eco_filled.odb ECO_TAG=eco_2 ECO_REPORT=$(REPORTS) \
	    $(OPENROAD) flow/eco.tcl > $(LOGS)/5_2_eco_2.log 2>&1 || \
	    { tail -20 $(LOGS)/5_2_eco_2.log; exit 1; }
	grep '^ECO' $(LOGS)/5_2_eco_2.log

$(RESULTS)/5_3_fillcell.odb: $(RESULTS)/5_2_eco.odb flow/eco_patch.tcl flow/clock_balance.py
	$(MAKE) --no-print-directory -f flow/Makefile eco-patch

# The patch reads the second round's extraction of 5_2_eco.odb, or the one
# before it when that round had nothing to repair and copied its input.
# Each patch round routes only the nets it changes, on placement estimates
# that can fall short of the routed wire (run r43's trial: +0.110 ns of
# setup as repaired, -0.287 ns once routed), so a round that patched is
# followed by another on its own extraction, up to three. The clock tree is
# balanced in the first two only. The last round fills 5_3_fillcell.odb.
eco-patch:
	spef=$(REPORTS)/eco_2_after.spef; [ -f $$spef.slow ] || spef=$(REPORTS)/eco_2_before.spef; \
	in=$(RESULTS)/5_2_eco.odb; drc=$(REPORTS)/5_2_eco_2_drc.rpt; \
	rm -f $(REPORTS)/eco_patch_*_after.spef*; \
	for round in 1 2 3; do \
	    log=$(LOGS)/5_2_eco_patch_$$round.log; \
	    PATCH_IN=$$in PATCH_SPEF=$$spef PATCH_DRC=$$drc PATCH_TAG=patch_$$round PATCH_SDC=$(RESULTS)/5_1_grt.sdc \
	        PATCH_OUT=$(RESULTS)/5_2_eco_patch_$$round.odb PATCH_FILLED=$(RESULTS)/5_3_fillcell.odb \
	        PATCH_REPORT=$(REPORTS) PATCH_BALANCE=$$([ $$round -lt 3 ] && echo 1 || echo 0) PYTHON_EXE=$(PYTHON_EXE) \
	        $(OPENROAD) flow/eco_patch.tcl > $$log 2>&1 || \
	        { tail -20 $$log; exit 1; }; \
	    grep '^PATCH' $$log | sed "s/^PATCH/PATCH $$round/"; \
	    [ -f $(REPORTS)/eco_patch_$${round}_after.spef.slow ] || break; \
	    in=$(RESULTS)/5_2_eco_patch_$$round.odb; spef=$(REPORTS)/eco_patch_$${round}_after.spef; \
	    drc=$(REPORTS)/5_2_eco_patch_$${round}_drc.rpt; \
	done

# ORFS makes the merged GDS depend on its phony KLayout check, so it would
# merge the GDS again on every call. The check is taken as made.
finish: route
	@+$(call stamp,check,finish)
	+$(ORFS) -o check-klayout finish

# Global placement, then the checks that must hold at every landing.
ci-place: floorplan
	@+$(call stamp,check,place)
	+$(ORFS) 3_3_place_gp
	$(MAKE) --no-print-directory -f flow/Makefile check-sdc check-layout check-exceptions

SDC_MODES = flow/htp_flow.sdc constraints/htp_func.sdc constraints/htp_shift.sdc

check-sdc:
	@for sdc in $(SDC_MODES); do \
	    log=$(LOGS)/check_sdc_$$(basename $$sdc .sdc).log; \
	    CHECK_SDC=$$sdc $(OPENROAD) flow/check_sdc.tcl > $$log 2>&1; status=$$?; \
	    grep -E '^(PASS|FAIL)' $$log || echo "FAIL sdc $$sdc: no verdict, see $$log"; \
	    [ $$status -eq 0 ] || exit 1; \
	done

# An exception whose end points were lost (scan replacement swaps every
# flop) is written back on a whole clock. The flow's own SDC must have none.
check-exceptions:
	@awk 'function judge() { if (statement ~ /-from \[get_clocks/ && statement !~ /-to / && statement !~ /-through /) { print "FAIL exceptions: " statement; bad = 1 } statement = "" } \
	     /^    / && statement != "" { statement = statement $$0; next } \
	     { judge() } \
	     /^set_(max_delay|min_delay|false_path|multicycle_path)/ { statement = $$0 } \
	     END { judge(); if (!bad) print "PASS exceptions: none on a whole clock"; exit bad }' $(or $(SDC),$(RESULTS)/2_floorplan.sdc)

check-layout:
	@$(OPENROAD) flow/check_layout.tcl > $(LOGS)/check_layout.log 2>&1; status=$$?; \
	    grep -E '^(PASS|FAIL)' $(LOGS)/check_layout.log || echo "FAIL layout: no verdict, see $(LOGS)/check_layout.log"; \
	    [ $$status -eq 0 ]

# ----------------------------------------------------------------------------
# Stage stamps
# ----------------------------------------------------------------------------

# Each stage's stamp holds the contents of its input files, the values of
# its settings and the digest of the stamp before it. Before a stage runs,
# scripts/stage_stamp.py compares them with the stamp. On a match it dates
# the stage's results in order, so that make finds them up to date whatever
# dates a copied build brought. Otherwise it removes them, and the stage and
# every one after it are made again. The settings are those that the
# stage's sections of config.mk export, less the names under _except.
STAGES = kit synth synth_units floorplan place place_summary scan cts route eco patch finish
STAMPS = $(WORK_HOME)/stamps/ihp-sg13g2/htp/$(FLOW_VARIANT)

# make -n runs the checks, which then date results but remove none.
DRY_RUN = $(if $(findstring n,$(firstword -$(MAKEFLAGS))),--dry-run)

stamp = $(PYTHON_EXE) scripts/stage_stamp.py $(1) $(2) --stamps $(STAMPS) $(DRY_RUN) \
        --claimed $(foreach stage,$(STAGES),$($(stage)_sections)) --after $($(2)_after) \
        --sections $($(2)_sections) --settings $($(2)_settings) --except $($(2)_except) \
        --inputs $($(2)_inputs) --results $($(2)_results)

kit_inputs            = scripts/make_sram_view.sh
kit_results           = $(KIT)/.complete

synth_after           = kit
synth_sections        = Design Libraries Synthesis
synth_except          = NUM_CORES
synth_inputs          = constraints/htp_func.sdc constraints/htp_common.sdc /opt/signoff/sdc.tcl
synth_results         = $(addprefix $(RESULTS)/,clock_period.txt 1_1_yosys_canonicalize.rtlil 1_2_yosys.v \
                          1_2_yosys.sdc 1_synth.odb 1_synth.sdc)

synth_units_after     = synth
synth_units_inputs    = flow/unit_cells.tcl
synth_units_results   = $(REPORTS)/synth_units.txt

floorplan_after       = synth
floorplan_sections    = Floorplan
floorplan_results     = $(addprefix $(RESULTS)/,2_1_floorplan.odb 2_1_floorplan.sdc 2_2_floorplan_macro.odb \
                          2_3_floorplan_tapcell.odb 2_4_floorplan_pdn.odb 2_floorplan.odb 2_floorplan.sdc)

# 3_place.odb ends up as the scan stage's copy of 3_7_place_scan.odb. It is
# dated here as well, or ORFS would copy 3_5_place_dp.odb over it.
place_after           = floorplan
place_sections        = Placement
place_results         = $(addprefix $(RESULTS)/,3_1_place_gp_skip_io.odb 3_2_place_iop.odb 3_3_place_gp.odb \
                          3_4_place_resized.odb 3_5_place_dp.odb 3_place.odb 3_place.sdc \
                          3_6_place_repair_timing.odb)

place_summary_after   = place
place_summary_inputs  = flow/place_report.tcl
place_summary_results = $(REPORTS)/place_summary.txt

scan_after            = place
scan_inputs           = flow/scan_stitch.tcl
scan_results          = $(RESULTS)/3_7_place_scan.odb $(RESULTS)/3_place.odb

cts_after             = scan
cts_sections          = 'Clock tree'
cts_inputs            = flow/clock_tree.tcl flow/scan_reorder.tcl
cts_results           = $(addprefix $(RESULTS)/,4_1_cts.odb 4_cts.odb 4_cts.sdc)

route_after           = cts
route_sections        = 'Routing and finishing'
route_except          = $(eco_settings) $(patch_settings)
route_inputs          = flow/global_route_pre.tcl flow/clock_tree.tcl
route_results         = $(addprefix $(RESULTS)/,5_1_grt.odb 5_1_grt.sdc 5_2_route.odb)

eco_after             = route
eco_settings          = ECO_SETUP_SLACK_MARGIN ECO_HOLD_SLACK_MARGIN FILL_CELLS
eco_inputs            = flow/eco.tcl flow/layer_rc.tcl flow/fastroute.tcl flow/global_route_pre.tcl flow/clock_tree.tcl
eco_results           = $(RESULTS)/5_2_eco.odb

patch_after           = eco
patch_settings        = PATCH_SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN PATCH_CLOCK_WINDOW
patch_inputs          = flow/eco_patch.tcl flow/layer_rc.tcl flow/fastroute.tcl flow/global_route_pre.tcl \
                        flow/clock_tree.tcl flow/clock_balance.py
patch_results         = $(addprefix $(RESULTS)/,5_3_fillcell.odb 5_route.odb 5_route.sdc)

finish_after          = patch
finish_results        = $(addprefix $(RESULTS)/,6_1_fill.odb 6_1_fill.sdc 6_final.sdc) $(LOGS)/6_report.log \
                        $(addprefix $(RESULTS)/,6_final.def 6_final.v) \
                        $(addprefix $(WORK_HOME)/objects/ihp-sg13g2/htp/$(FLOW_VARIANT)/,klayout_tech.lef klayout.lyt) \
                        $(addprefix $(RESULTS)/,6_1_merged.gds 6_final.gds)

# Stamps for a build made from this checkout's inputs, with results that
# carry no stamps (a copy of another tree's build folder).
adopt-stamps:
	@$(foreach stage,$(STAGES),$(call stamp,adopt,$(stage)) && ) true

# ----------------------------------------------------------------------------
# Project checks
# ----------------------------------------------------------------------------

print-placed-db:
	@echo $(RESULTS)/3_3_place_gp.odb

check-floorplan:
	$(OPENROAD) scripts/check_floorplan.tcl

check-withdrawn:
	$(PYTHON_EXE) scripts/check_withdrawn.py $(RESULTS)/1_2_yosys.v \
	    $(wildcard $(RESULTS)/6_final.gds)

# One session a mode on the final database. The tables go to
# EXCEPTION_DIR, the verdicts and flagged endpoints to the terminal.
.PHONY: exception-endpoints
EXCEPTION_DIR ?= $(REPORTS)

exception-endpoints:
	@mkdir -p $(EXCEPTION_DIR)
	@failed=0; \
	for mode in func shift; do \
	    report=$(EXCEPTION_DIR)/exception_endpoints_$$mode.txt; \
	    EXCEPTION_MODE=$$mode $(OPENROAD) flow/exception_endpoints.tcl > $$report 2>&1; status=$$?; \
	    grep -E '^(FLAG|PASS|FAIL)' $$report || echo "FAIL exception endpoints: $$mode gave no verdict, see $$report"; \
	    [ $$status -eq 0 ] && grep -q '^PASS' $$report || failed=1; \
	done; \
	exit $$failed

# ----------------------------------------------------------------------------
# Views and estimates
# ----------------------------------------------------------------------------

image:
	PICTURE_ODB=$(RESULTS)/3_6_place_repair_timing.odb PICTURE_CELLS=$(RESULTS)/3_place_cells.txt \
	    $(OPENROAD) flow/dump_cells.tcl
	$(PYTHON_EXE) flow/layout_image.py $(RESULTS)/3_place_cells.txt $(WORK_HOME)/htp_placed.png

# Feed points follow the grid of the floorplan. CI writes them again and
# compares them with the committed file.
ir-sources:
	$(OPENROAD) scripts/ir_sources.tcl

check-sources:
	@mkdir -p $(WORK_HOME)/ir
	@IR_SOURCES=$(WORK_HOME)/ir/htp.sources.toml $(OPENROAD) scripts/ir_sources.tcl > $(LOGS)/ir_sources.log 2>&1 || \
	    { echo "FAIL sources: generator failed, see $(LOGS)/ir_sources.log"; exit 1; }
	@diff signoff/htp.sources.toml $(WORK_HOME)/ir/htp.sources.toml > /dev/null || \
	    { echo "FAIL sources: signoff/htp.sources.toml differs from the floorplan's grid"; exit 1; }
	@echo "PASS sources: feed points match the floorplan's grid"

clock-skew: kit
	scripts/clock_report.sh

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# One session a corner, so that no corner's Liberty leaks into another's.
# The slow session also writes the LEF, netlist, GDS and constraints.
VIEW_DIR ?= $(RESULTS)/views

views:
	@mkdir -p $(VIEW_DIR)/logs
	@for corner in slow typ fast; do \
	    log=$(VIEW_DIR)/logs/views_$$corner.log; \
	    VIEW_DIR=$(VIEW_DIR) VIEW_CORNER=$$corner $(OPENROAD) flow/views.tcl > $$log 2>&1; status=$$?; \
	    grep -E '^(PASS|FAIL) views' $$log || echo "FAIL views: $$corner gave no verdict, see $$log"; \
	    [ $$status -eq 0 ] || exit 1; \
	done

route-estimate:
	$(OPENROAD) flow/route_estimate.tcl > $(REPORTS)/route_estimate.txt

clean-flow:
	rm -rf $(WORK_HOME)/*/ihp-sg13g2/htp/$(FLOW_VARIANT)
