# ============================================================================
# eco.mk : post-route repair of the routed block as variant eco
# ============================================================================

# Included by the top Makefile after WORK_HOME, ORFS and the views target.
ECO_FROM    ?= base
ECO_SOURCE  := $(WORK_HOME)/results/sky130hd/otisco_cag/$(ECO_FROM)
ECO_RESULTS := $(WORK_HOME)/results/sky130hd/otisco_cag/eco
ECO_ORFS     = $(ORFS) FLOW_VARIANT=eco

.PHONY: eco

eco: $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.gds

# ----------------------------------------------------------------------------
# Routed database of the source variant
# ----------------------------------------------------------------------------
# Built by the flow only when it is missing. A newer one starts the round
# again.
$(ECO_SOURCE)/6_final.odb:
	$(MAKE) --no-print-directory final FLOW_VARIANT=$(ECO_FROM)

# ----------------------------------------------------------------------------
# Corner parasitics of the source variant
# ----------------------------------------------------------------------------
# The kit's slow and fast extraction, in a session of its own, since the
# repair round routes after it.
ECO_SPEF_DIR := $(WORK_HOME)/objects/sky130hd/otisco_cag/eco/$(ECO_FROM)_rc
ECO_SPEFS    := $(ECO_SPEF_DIR)/slow.spef $(ECO_SPEF_DIR)/fast.spef $(ECO_SPEF_DIR)/typical.spef

$(ECO_SPEF_DIR)/slow.spef: $(ECO_SOURCE)/6_final.odb flow/eco_extract.tcl flow/corner_rc.tcl
	@mkdir -p $(ECO_SPEF_DIR)
	ECO_ODB=$< ECO_SPEF_DIR=$(ECO_SPEF_DIR) NUM_CORES=$(NUM_CORES) \
	  openroad -no_init -exit flow/eco_extract.tcl > $(ECO_SPEF_DIR)/extract.log 2>&1 \
	  || { tail -20 $(ECO_SPEF_DIR)/extract.log; exit 1; }

$(ECO_SPEF_DIR)/fast.spef $(ECO_SPEF_DIR)/typical.spef: $(ECO_SPEF_DIR)/slow.spef

# ----------------------------------------------------------------------------
# Repair rounds
# ----------------------------------------------------------------------------
# Round 1 repairs the routed database on its corner extraction. Rerouting,
# antenna diodes and the estimates of the nets it changes leave some slew
# and setup misses that only the extraction of its result shows, so round 2
# runs the same repair again on round 1's database and extraction, and
# round 3 on round 2's. In rel3 the SRAM input buffer of round 2 and the
# rerouting after it left a feature SRAM's chip select 41 ps short at ss. The
# repaired database stands in for the routed one of variant eco, so that the
# flow's own fill, report and GDS steps finish it unchanged.
ECO_OBJECTS := $(WORK_HOME)/objects/sky130hd/otisco_cag/eco
ECO_ROUND1  := $(ECO_RESULTS)/5_4_eco_1.odb
ECO_ROUND2  := $(ECO_RESULTS)/5_4_eco_2.odb

$(ECO_ROUND1): $(ECO_SOURCE)/6_final.odb $(ECO_SPEFS) flow/eco.tcl flow/corner_rc.tcl \
               flow/late_branches.tcl flow/clock_tree.tcl flow/flow.sdc | views
	ECO_ODB=$(ECO_SOURCE)/6_final.odb ECO_SPEF_DIR=$(ECO_SPEF_DIR) \
	  ECO_STEM=5_4_eco_1 ECO_OUT=$@ \
	  $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_1

$(ECO_ROUND2): $(ECO_ROUND1)
	ECO_ODB=$(ECO_ROUND1) ECO_SPEF_DIR=$(ECO_OBJECTS)/5_4_eco_1_rc \
	  ECO_STEM=5_4_eco_2 ECO_OUT=$@ \
	  $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_2

$(ECO_RESULTS)/5_route.odb: $(ECO_ROUND2)
	ECO_ODB=$(ECO_ROUND2) ECO_SPEF_DIR=$(ECO_OBJECTS)/5_4_eco_2_rc \
	  ECO_STEM=5_4_eco_3 ECO_OUT=$@ \
	  $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_3

$(ECO_RESULTS)/5_route.sdc: $(ECO_RESULTS)/5_route.odb

# ----------------------------------------------------------------------------
# Final database, extraction and GDS
# ----------------------------------------------------------------------------
$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/5_route.sdc
	$(ECO_ORFS) do-finish

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb
	$(ECO_ORFS) do-gds

# ----------------------------------------------------------------------------
# Corner parasitics of the final database
# ----------------------------------------------------------------------------
# For the project's clock and hold figures, each corner with the kit's rules.
$(FINAL_RC)/slow.spef: $(ECO_RESULTS)/6_final.odb flow/eco_extract.tcl flow/corner_rc.tcl
	@mkdir -p $(FINAL_RC)
	ECO_ODB=$< ECO_SPEF_DIR=$(FINAL_RC) NUM_CORES=$(NUM_CORES) \
	  openroad -no_init -exit flow/eco_extract.tcl > $(FINAL_RC)/extract.log 2>&1 \
	  || { tail -20 $(FINAL_RC)/extract.log; exit 1; }

$(FINAL_RC)/fast.spef $(FINAL_RC)/typical.spef: $(FINAL_RC)/slow.spef
