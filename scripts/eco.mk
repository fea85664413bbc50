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
# Repair round
# ----------------------------------------------------------------------------
# The repaired database stands in for the routed one of variant eco, so
# that the flow's own fill, report and GDS steps finish it unchanged.
$(ECO_RESULTS)/5_route.odb: $(ECO_SOURCE)/6_final.odb flow/eco.tcl flow/flow.sdc | views
	ECO_ODB=$(ECO_SOURCE)/6_final.odb ECO_SPEF=$(ECO_SOURCE)/6_final.spef \
	  $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco

$(ECO_RESULTS)/5_route.sdc: $(ECO_RESULTS)/5_route.odb

# ----------------------------------------------------------------------------
# Final database, extraction and GDS
# ----------------------------------------------------------------------------
$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/5_route.sdc
	$(ECO_ORFS) do-finish

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb
	$(ECO_ORFS) do-gds
