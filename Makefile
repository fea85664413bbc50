# ============================================================================
# Makefile : flow targets for otisco_cag
# ============================================================================

FLOW_HOME    ?= /opt/orfs/flow
PDK_ROOT     ?= /opt/pdk
FLOW_VARIANT ?= base
# Routing repeats exactly only at one thread count. The signed-off layout
# was built with 8, and the views in views/ come from it.
NUM_CORES    ?= 8
WORK_HOME    := $(CURDIR)/build/flow
VIEWS        := $(CURDIR)/build/views
RESULTS      := $(WORK_HOME)/results/sky130hd/otisco_cag/$(FLOW_VARIANT)
REPORTS      := $(WORK_HOME)/reports/sky130hd/otisco_cag/$(FLOW_VARIANT)
LOGS         := $(WORK_HOME)/logs/sky130hd/otisco_cag/$(FLOW_VARIANT)

# The signed-off layout is the routed one after the post-route repair
FINAL        := $(WORK_HOME)/results/sky130hd/otisco_cag/eco
FINAL_LOGS   := $(WORK_HOME)/logs/sky130hd/otisco_cag/eco
# The kit's corner extraction of the final database (flow/eco_extract.tcl)
FINAL_RC     := $(WORK_HOME)/objects/sky130hd/otisco_cag/eco/final_rc
HANDOFF      := $(CURDIR)/build/handoff

export PDK_ROOT FLOW_HOME
export TMPDIR := /tmp

ORFS = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
         WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES)

SRAM_VIEWS := $(VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
              $(VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8.lef

# Stage and corner for the timing and picture targets
STAGE  ?= 3_place
CORNER ?= ss

.PHONY: views synth floorplan place cts route final clean-flow unit-cells check-floorplan \
        timing clock-insertion layout-png ci-place ci

# ----------------------------------------------------------------------------
# Run-time SRAM views
# ----------------------------------------------------------------------------
views: $(SRAM_VIEWS)

$(SRAM_VIEWS) &: scripts/sram_views.py
	python3 scripts/sram_views.py --out $(VIEWS)

# ----------------------------------------------------------------------------
# Flow stages
# ----------------------------------------------------------------------------
synth: views
	$(ORFS) synth

floorplan: views
	$(ORFS) floorplan

place: views
	$(ORFS) place

cts: views
	$(ORFS) cts

route: views
	$(ORFS) route

final: views
	$(ORFS) finish

clean-flow:
	$(ORFS) clean_all

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------
unit-cells: synth
	UNIT_ODB=$(RESULTS)/1_synth.odb openroad -no_init -exit scripts/unit_cells.tcl \
	  | grep -v '^\[INFO\|^OpenROAD\|^Features\|^This program\|^Components' \
	  | tee $(REPORTS)/unit_cells.txt

check-floorplan: place
	python3 scripts/check_floorplan.py \
	  --odb $(RESULTS)/3_place.odb --start $(RESULTS)/2_floorplan.odb \
	  --chains $(RESULTS)/scan_chains.txt --views $(VIEWS) --out $(REPORTS)/checks

timing:
	for mode in func shift; do \
	  TIMING_ODB=$(RESULTS)/$(STAGE).odb TIMING_SDC=constraints/$$mode.sdc \
	  TIMING_CORNER=$(CORNER) TIMING_VIEWS=$(VIEWS) TIMING_PATHS=5 \
	  openroad -no_init -exit scripts/timing_report.tcl \
	    > $(REPORTS)/timing_$(STAGE)_$${mode}_$(CORNER).txt 2>&1 || exit 1; \
	done

clock-insertion: eco $(FINAL_RC)/slow.spef
	python3 scripts/clock_insertion.py --odb $(FINAL)/6_final.odb --spef-dir $(FINAL_RC) \
	  --views $(VIEWS) --out $(REPORTS)/clock

# A checkout laid anew over a kept build/ dates every file at the checkout.
# This gives each committed, unchanged file the time of its last commit, so
# that only stages whose inputs changed in content run again.
.PHONY: restore-mtimes
restore-mtimes:
	python3 scripts/restore_mtimes.py

layout-png:
	LAYOUT_ODB=$(RESULTS)/$(STAGE).odb LAYOUT_DUMP=$(REPORTS)/layout_boxes.txt \
	  TAP_CELL_NAME=sky130_fd_sc_hd__tapvpwrvgnd_1 \
	  openroad -no_init -exit scripts/layout_dump.tcl > $(LOGS)/layout_dump.log 2>&1
	python3 scripts/layout_png.py $(REPORTS)/layout_boxes.txt $(or $(PNG),$(REPORTS)/layout.png)

include scripts/project_checks.mk
include scripts/eco.mk

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
HANDOFF_SDCS    := $(HANDOFF)/otisco_cag_func.sdc $(HANDOFF)/otisco_cag_shift.sdc
HANDOFF_REPORTS := $(HANDOFF)/hold_share.txt $(HANDOFF)/hold_tt_func.txt $(HANDOFF)/hold_tt_shift.txt

.PHONY: handoff handoff-views handoff-sdc handoff-reports

handoff: handoff-views
	$(MAKE) --no-print-directory handoff-sdc handoff-reports

handoff-views: eco
	@mkdir -p $(HANDOFF)/logs
	cp $(FINAL)/6_final.gds $(HANDOFF)/otisco_cag.gds
	cp $(RESULTS)/scan_chains.txt $(HANDOFF)/
	for corner in ss tt ff; do for mode in func shift; do \
	  HANDOFF_ODB=$(FINAL)/6_final.odb HANDOFF_OUT=$(HANDOFF) HANDOFF_CORNER=$$corner \
	  HANDOFF_MODE=$$mode HANDOFF_VIEWS=$(VIEWS) openroad -no_init -exit scripts/handoff.tcl \
	    > $(HANDOFF)/logs/handoff_$${mode}_$$corner.log 2>&1 || exit 1; \
	done; done

# Self-contained constraints, written again whenever their source changes
handoff-sdc: $(HANDOFF_SDCS)

$(HANDOFF)/otisco_cag_%.sdc: constraints/%.sdc scripts/handoff_sdc.tcl /opt/signoff/sdc.tcl \
                             $(HANDOFF)/otisco_cag.v $(HANDOFF)/otisco_cag_ss.spef | views
	@mkdir -p $(HANDOFF)/logs
	HANDOFF_OUT=$(HANDOFF) HANDOFF_MODE=$* HANDOFF_VIEWS=$(VIEWS) \
	  openroad -no_init -exit scripts/handoff_sdc.tcl > $(HANDOFF)/logs/handoff_sdc_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF)/logs/handoff_sdc_$*.log; exit 1; }

# The hold reports are copied only once their check has passed. Each is
# made again only when it is missing or older than its inputs, so that
# make signoff, which runs the checks first, runs none of them twice.
handoff-reports: $(HANDOFF_REPORTS)

$(HANDOFF)/%.txt: $(CHECKS)/%.txt
	@tail -n 1 $< | grep -q '^PASS ' || { echo "FAIL $<: the check did not pass"; exit 1; }
	cp $< $@

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
SIGNOFF := signoff run signoff/otisco_cag.toml -j $(NUM_CORES)

.PHONY: signoff signoff-run ir-feeds

# The supply feed points of the IR analysis, written from the final layout
# and compared by sign-off with the committed signoff/otisco_cag.feeds.toml
ir-feeds: eco
	@mkdir -p build/checks
	IR_ODB=$(FINAL)/6_final.odb IR_FEEDS=build/checks/otisco_cag.feeds.toml \
	  openroad -no_init -exit scripts/ir_feeds.tcl > build/checks/ir_feeds.log 2>&1 \
	  || { cat build/checks/ir_feeds.log; exit 1; }
	grep straps build/checks/ir_feeds.log

# The hand-off SDCs are read back against the figures of this sign-off
# run, so that check comes after it.
signoff: eco handoff-views check-floorplan clock-insertion ir-feeds
	status=0; \
	$(MAKE) --no-print-directory -k handoff-sdc project-checks signoff-run || status=1; \
	$(MAKE) --no-print-directory -k handoff-reports handoff-timing || status=1; \
	exit $$status

signoff-run:
	$(SIGNOFF)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The bench, coverage and mutants run beside the flow through placement, whose
# database the early sign-off run then judges. The flow's own Makefile is not
# safe in parallel, so it always runs with one job.
.PHONY: ci-function ci-early

ci-place: check-floorplan

ci-function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

ci-early: ci-place
	$(SIGNOFF) --early $(RESULTS)/3_place.odb --out build/signoff/ci-early

ci:
	$(MAKE) --no-print-directory -j2 ci-function ci-early
