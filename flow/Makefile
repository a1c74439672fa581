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
        check-withdrawn print-placed-db place-report image route-estimate ir-sources check-sources clock-skew views clean-flow

# ----------------------------------------------------------------------------
# Kit view
# ----------------------------------------------------------------------------

kit: $(KIT)/.complete

$(KIT)/.complete: scripts/make_sram_view.sh
	scripts/make_sram_view.sh $(KIT)
	touch $@

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

synth: kit
	$(ORFS) synth
	$(OPENROAD) flow/unit_cells.tcl

floorplan: synth
	$(ORFS) floorplan

place: synth
	$(ORFS) place
	$(ORFS) place_repair_timing
	PLACE_ODB=$(RESULTS)/3_6_place_repair_timing.odb \
	    $(MAKE) --no-print-directory -f flow/Makefile place-report

place-report:
	$(OPENROAD) flow/place_report.tcl > $(REPORTS)/place_summary.txt

# Chains are stitched on the repaired placement, which the clock tree step
# then reads in place of the stock 3_place.odb.
scan: place
	$(MAKE) --no-print-directory -f flow/Makefile $(RESULTS)/3_7_place_scan.odb

$(RESULTS)/3_7_place_scan.odb: $(RESULTS)/3_6_place_repair_timing.odb flow/scan_stitch.tcl
	SCAN_IN_ODB=$< SCAN_OUT_ODB=$@ SCAN_REPORT=$(REPORTS)/scan_chains.txt \
	    $(OPENROAD) flow/scan_stitch.tcl > $(LOGS)/3_7_place_scan.log 2>&1 || \
	    { tail -20 $(LOGS)/3_7_place_scan.log; exit 1; }
	cp $@ $(RESULTS)/3_place.odb

cts: scan
	$(ORFS) cts

# The ECO stage repairs the routed database's last timing and electrical
# misses in two rounds, each timed on its own extraction of the round
# before: 5_2_eco_1.odb, then 5_2_eco.odb. A round with nothing to repair
# copies its input. Routing the whole block again in the second round can
# push a few long nets over their slew limit (run r28), so a metal-only
# patch on the second round's extraction buffers those and routes only
# their nets, then fills, in place of the stock fill step, so that the last
# call finds 5_3_fillcell.odb up to date.
route: cts
	$(ORFS) $(RESULTS)/5_2_route.odb
	$(MAKE) --no-print-directory -f flow/Makefile $(RESULTS)/5_3_fillcell.odb
	$(ORFS) route

eco: $(RESULTS)/5_3_fillcell.odb

$(RESULTS)/5_3_fillcell.odb: $(RESULTS)/5_2_route.odb flow/eco.tcl flow/eco_patch.tcl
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
	$(MAKE) --no-print-directory -f flow/Makefile eco-patch

# The patch reads the second round's extraction of 5_2_eco.odb, or the one
# before it when that round had nothing to repair and copied its input.
eco-patch:
	spef=$(REPORTS)/eco_2_after.spef; [ -f $$spef.slow ] || spef=$(REPORTS)/eco_2_before.spef; \
	PATCH_IN=$(RESULTS)/5_2_eco.odb PATCH_SPEF=$$spef PATCH_SDC=$(RESULTS)/5_1_grt.sdc \
	    PATCH_OUT=$(RESULTS)/5_2_eco_patch.odb PATCH_FILLED=$(RESULTS)/5_3_fillcell.odb \
	    PATCH_REPORT=$(REPORTS) $(OPENROAD) flow/eco_patch.tcl > $(LOGS)/5_2_eco_patch.log 2>&1 || \
	    { tail -20 $(LOGS)/5_2_eco_patch.log; exit 1; }
	grep '^PATCH' $(LOGS)/5_2_eco_patch.log

finish: route
	$(ORFS) finish

# Global placement, then the checks that must hold at every landing.
ci-place: synth
	$(ORFS) 3_3_place_gp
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
