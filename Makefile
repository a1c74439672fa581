# ------------------------------------------------------------------------------
# Makefile : HTP build, test and sign-off entry points
# ------------------------------------------------------------------------------

SIGNOFF     ?= signoff
CONFIG      := signoff/htp.toml
PYTHON      ?= python3
MATRIX_SIZE ?= 4
FLOW        := $(MAKE) -f flow/Makefile

.PHONY: test cases check-model function ci-place early check-floorplan check-sources \
        check-withdrawn reset-x crossing-reset macro-pins memory-reset \
        synth floorplan place cts route finish adopt-stamps signoff own-checks \
        scan-shift final-withdrawn final-floorplan clock-skew clock-budget views update-views clean

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

test: check-model cases function ci-place early check-floorplan check-sources check-withdrawn reset-x \
      crossing-reset macro-pins memory-reset

check-model:
	$(PYTHON) model/check_model.py

# The committed vectors must equal what the model writes now.
cases:
	rm -rf build/cases
	$(PYTHON) model/gen_cases.py --matrix-size $(MATRIX_SIZE) --out build/cases
	diff -r tests/cases build/cases

function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/function

ci-place:
	$(FLOW) ci-place

early:
	$(SIGNOFF) run $(CONFIG) --early $(shell $(FLOW) -s print-placed-db) --out build/signoff/early

check-floorplan:
	$(FLOW) check-floorplan

check-sources:
	$(FLOW) check-sources

check-withdrawn:
	$(FLOW) check-withdrawn

reset-x:
	tb/run_reset_x.sh build/reset_x

crossing-reset:
	tb/run_crossing_reset.sh build/crossing_reset

macro-pins:
	tb/run_macro_pins.sh build/macro_pins

# Every register in the fan-in of a macro pin must be cleared by the copy of
# rst_n that asserts at a clk edge.
memory-reset:
	$(PYTHON) scripts/check_memory_reset.py

# ------------------------------------------------------------------------------
# Physical flow
# ------------------------------------------------------------------------------

synth floorplan place cts route finish views adopt-stamps:
	+$(FLOW) $@

# Copies the abstract and timing models that make views wrote over the
# committed ones, which sign-off compares with every new build.
VIEW_DIR ?= $(WORK_HOME)/results/ihp-sg13g2/htp/base/views

update-views:
	cp $(VIEW_DIR)/htp.lef $(VIEW_DIR)/htp_slow.lib $(VIEW_DIR)/htp_typ.lib $(VIEW_DIR)/htp_fast.lib views/

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# Rebuilds the block to GDS, runs every check of the command in both
# modes, then the project's own scripts. Every step runs even after a
# failure, and the target fails if any of them did.
WORK_HOME ?= build/flow
RESULTS   := $(WORK_HOME)/results/ihp-sg13g2/htp/base
REPORTS   := $(WORK_HOME)/reports/ihp-sg13g2/htp/base
export WORK_HOME

signoff:
	+$(FLOW) finish
	status=0; \
	$(FLOW) views || status=1; \
	$(SIGNOFF) run $(CONFIG) -D work=$(WORK_HOME) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status

# The sign-off run plants a fault for each of these, which it must fail.
own-checks: scan-shift reset-x crossing-reset macro-pins memory-reset final-withdrawn final-floorplan clock-skew clock-budget

scan-shift:
	tb/run_scan_shift.sh $(RESULTS)/6_final.v $(REPORTS)/scan_chains.txt

final-withdrawn:
	$(PYTHON_EXE) scripts/check_withdrawn.py $(RESULTS)/6_final.v $(RESULTS)/6_final.gds

final-floorplan:
	FLOORPLAN_ODB=$(RESULTS)/6_final.odb REQUIRE_CHAINS=1 $(FLOW) check-floorplan

clock-skew:
	$(FLOW) clock-skew

# The skew of every clock against the specification's budget, from the
# reports that clock-skew wrote.
clock-budget:
	@reports=$$(ls $(REPORTS)/clock_skew_slow.txt $(REPORTS)/clock_skew_typ.txt $(REPORTS)/clock_skew_fast.txt 2>/dev/null | wc -l); \
	if [ $$reports -ne 3 ]; then echo "FAIL clock-budget: $$reports of 3 corner reports in $(REPORTS)"; exit 1; fi; \
	grep -H '^Budget' $(REPORTS)/clock_skew_*.txt; \
	if [ $$(grep -c '^Budget' $(REPORTS)/clock_skew_*.txt | awk -F: '{ s += $$2 } END { print s }') -lt 6 ]; then \
	    echo "FAIL clock-budget: a report has no budget line"; exit 1; fi; \
	if grep -q '^Budget.*over$$' $(REPORTS)/clock_skew_*.txt; then echo "FAIL clock-budget: skew over budget"; exit 1; fi; \
	echo "PASS clock-budget: every clock within its skew budget at every corner"

clean:
	rm -rf build/*
