# -----------------------------------------------------------------------------
# top_late.mk : the top reassembled on the node of the late change
# -----------------------------------------------------------------------------
# A file of its own, so that a change here does not run the node's late ECO
# again (eco/late.mk is an input of that stage).

# =============================================================================
# Top reassembled on the patched node
# =============================================================================
# The patched node keeps the frozen abstract, so the top's layout stands.
# The top's ECO script times the frozen top's final layout against the
# patched node's views and repairs any boundary path that they move, and the
# GDS is merged again with the patched node's. The script runs under
# eco/top_late_eco.tcl, which keeps buffering out of its setup repair (see
# there why).
TOP_LATE_NODE   = NODE_VIEWS=$(LATE_RESULTS) NODE_GDS=$(LATE_RESULTS)/6_final.gds
TOP_LATE_INPUTS = $(PROJECT_ROOT)/eco/top_late.mk $(PROJECT_ROOT)/eco/top_late_eco.tcl $(COMMON_FLOW)/eco.tcl \
                  $(STAMPS)/node-late-abstract.hash
TOP_LATE_ARGS   = FLOW_VARIANT=$(LATE_VARIANT) $(TOP_LATE_NODE) run RUN_SCRIPT=$(PROJECT_ROOT)/eco/top_late_eco.tcl RUN_LOG_NAME_STEM=5_eco \
                  ECO_SOURCE_DIR=$(WORK_HOME)/results/asap7/svd_top/$(FLOW_VARIANT)_vt ECO_DRC_REPORT= HOLD_SLACK_MARGIN=15
TOP_LATE_RUN    = $(TOP_LATE_ARGS) ECO_FIRST_RUN=1 || $(call ORFS,top) $(TOP_LATE_ARGS) && \
                  $(call ORFS,top) FLOW_VARIANT=$(LATE_VARIANT) $(TOP_LATE_NODE) do-6_report do-gds

top-late: node-late-abstract
$(eval $(call stage,top,late,vt,,$(TOP_LATE_INPUTS),$(TOP_LATE_RUN)))

# Views of the reassembled top, one corner a session
TOP_LATE_VIEW_RUN     = FLOW_VARIANT=$(LATE_VARIANT) $(TOP_LATE_NODE) run RUN_SCRIPT=$(COMMON_FLOW)/write_view.tcl ABSTRACT_SOURCE=6_final
TOP_LATE_ABSTRACT_RUN = $(TOP_LATE_VIEW_RUN) CORNERS=slow RUN_LOG_NAME_STEM=write_view_slow && \
                        $(call ORFS,top) $(TOP_LATE_VIEW_RUN) CORNERS=fast RUN_LOG_NAME_STEM=write_view_fast

$(eval $(call stage,top,late-abstract,late,,$(COMMON_FLOW)/write_view.tcl,$(TOP_LATE_ABSTRACT_RUN)))
