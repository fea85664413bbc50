# ============================================================================
# project_checks.mk : scan, state dump, reset X, hold, hand-off SDCs
# ============================================================================

# Included by the top Makefile after RESULTS, LOGS, VIEWS and HANDOFF are set.
CHECKS := $(CURDIR)/build/checks

# The latest stage that exists, so that the checks follow the flow as it
# advances. A later stage left from an older run mostly shows up as a
# mismatch with the chain file or the flow's logs. The extraction is read
# only with the final database that it belongs to.
latest_odb = $(or $(lastword $(wildcard $(addprefix $(RESULTS)/,$(addsuffix .odb,$(1))))),$(RESULTS)/6_final.odb)

SCAN_ODB  ?= $(or $(wildcard $(FINAL)/6_final.odb),$(call latest_odb,3_place 4_cts 5_route 6_final))
HOLD_ODB  ?= $(or $(wildcard $(FINAL)/6_final.odb),$(call latest_odb,4_cts 5_route 6_final))
# The final database's typical extraction with the kit's rules, else the
# flow's own extraction of a base run's final database.
HOLD_SPEF ?= $(if $(filter $(FINAL)/6_final.odb,$(HOLD_ODB)),$(FINAL_RC)/typical.spef,$(if $(filter %/6_final.odb,$(HOLD_ODB)),$(wildcard $(dir $(HOLD_ODB))6_final.spef)))

.PHONY: scan-shift state-dump reset-xcheck hold-share tt-hold project-checks handoff-timing

# ----------------------------------------------------------------------------
# Scan shift through the scan-inserted netlist
# ----------------------------------------------------------------------------
scan-shift:
	@mkdir -p $(CHECKS)
	python3 scripts/scan_shift.py --odb $(SCAN_ODB) --chains $(RESULTS)/scan_chains.txt \
	  --out $(CHECKS)/scan_shift > $(CHECKS)/scan_shift.txt 2>&1; \
	  status=$$?; cat $(CHECKS)/scan_shift.txt; exit $$status

# ----------------------------------------------------------------------------
# State dump through the chains, decoded with the chain file
# ----------------------------------------------------------------------------
state-dump:
	@mkdir -p $(CHECKS)
	python3 scripts/state_dump.py --odb $(SCAN_ODB) --chains $(RESULTS)/scan_chains.txt \
	  --out $(CHECKS)/state_dump > $(CHECKS)/state_dump.txt 2>&1; \
	  status=$$?; cat $(CHECKS)/state_dump.txt; exit $$status

# ----------------------------------------------------------------------------
# Four-state reset simulation of the RTL
# ----------------------------------------------------------------------------
reset-xcheck:
	@mkdir -p $(CHECKS)
	python3 scripts/reset_xcheck.py --out $(CHECKS)/reset_xcheck > $(CHECKS)/reset_xcheck.txt 2>&1; \
	  status=$$?; cat $(CHECKS)/reset_xcheck.txt; exit $$status

# ----------------------------------------------------------------------------
# Hold-repair buffer share
# ----------------------------------------------------------------------------
hold-share:
	@mkdir -p $(CHECKS)
	python3 scripts/hold_share.py --odb $(HOLD_ODB) --logs $(LOGS) $(if $(wildcard $(FINAL_LOGS)),--logs $(FINAL_LOGS)) \
	  --out $(CHECKS)/hold_share > $(CHECKS)/hold_share.txt 2>&1; \
	  status=$$?; cat $(CHECKS)/hold_share.txt; exit $$status

# ----------------------------------------------------------------------------
# Hold at tt in both modes
# ----------------------------------------------------------------------------
tt-hold: views $(filter $(FINAL_RC)/%,$(HOLD_SPEF))
	@mkdir -p $(CHECKS)
	status=0; \
	for mode in func shift; do \
	  HOLD_ODB=$(HOLD_ODB) HOLD_SDC=constraints/$$mode.sdc HOLD_VIEWS=$(VIEWS) HOLD_SPEF=$(HOLD_SPEF) \
	    openroad -no_init -exit scripts/hold_report.tcl > $(CHECKS)/hold_tt_$$mode.txt 2>&1 || status=1; \
	  echo "$$mode: $$(tail -n 1 $(CHECKS)/hold_tt_$$mode.txt)"; \
	done; \
	exit $$status

# Report files for the hand-off folder, made only when missing or out of date
$(CHECKS)/hold_share.txt: $(HOLD_ODB) scripts/hold_share.py scripts/hold_share.tcl
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) hold-share

$(CHECKS)/hold_tt_func.txt $(CHECKS)/hold_tt_shift.txt &: $(HOLD_ODB) $(filter $(FINAL_RC)/%,$(HOLD_SPEF)) \
    constraints/func.sdc constraints/shift.sdc scripts/hold_report.tcl
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) tt-hold

# ----------------------------------------------------------------------------
# Hand-off SDCs read back against sign-off
# ----------------------------------------------------------------------------
# Compares with the figures of the last sign-off run, so it is not one of
# the project checks that make signoff runs ahead of it.
SIGNOFF_REPORT := $(CURDIR)/build/signoff/otisco_cag/report.json

handoff-timing: views
	@mkdir -p $(CHECKS)
	python3 scripts/handoff_timing.py --handoff $(HANDOFF) --report $(SIGNOFF_REPORT) \
	  --odb $(FINAL)/6_final.odb --views $(VIEWS) --out $(CHECKS)/handoff_timing \
	  > $(CHECKS)/handoff_timing.txt 2>&1; \
	  status=$$?; cat $(CHECKS)/handoff_timing.txt; exit $$status

# ----------------------------------------------------------------------------
# All of the above
# ----------------------------------------------------------------------------
project-checks:
	status=0; \
	for check in scan-shift state-dump reset-xcheck hold-share tt-hold; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || status=1; \
	done; \
	exit $$status
