# -----------------------------------------------------------------------------
# late.mk : rounded write-back as a layout ECO on the node
# -----------------------------------------------------------------------------
LATE_VARIANT = $(FLOW_VARIANT)_late
LATE_RESULTS = $(WORK_HOME)/results/asap7/svd_node/$(LATE_VARIANT)
LATE_RTL     = $(addprefix $(PROJECT_ROOT)/,$(shell python3 $(COMMON_FLOW)/design_files.py $(PROJECT_ROOT)/designs/svd_node_eco.json))

.PHONY: node-late-abstract-check

# =============================================================================
# Synthesis of the patched node
# =============================================================================
# The flow's own synthesis on the patched copy. The file list is passed
# whole, so that the stage's hash follows the patched files.
LATE_SYNTH_INPUTS = $(sort $(LATE_RTL)) $(NODE_FLOW)/flow.sdc $(PROJECT_ROOT)/constraints/svd_node.func.sdc
LATE_SYNTH_RUN    = FLOW_VARIANT=$(LATE_VARIANT) NODE_VERILOG='$(LATE_RTL)' do-yosys-canonicalize do-yosys

node-late-synth: eco-sources
$(eval $(call stage,node,late-synth,,Design Libraries%and%corners Synthesis,$(LATE_SYNTH_INPUTS),$(LATE_SYNTH_RUN)))

# =============================================================================
# ECO on the frozen node
# =============================================================================
# The fan-in cones of the registers that the rounding changes come from
# the patched netlist into the frozen node's final layout, as a run of its
# own. The flow's final report then extracts and times it, and writes the
# netlist, SPEF and GDS.
LATE_INSTANCE  = u_basis_store/u_writeback
LATE_REGISTERS = g_one_lane.even_entry[31:0] word[63:32]

# The new cones fill 67% of the room that the region keeps for them
LATE_PLACE_DENSITY = 0.75

LATE_ECO_INPUTS = $(PROJECT_ROOT)/eco/late.mk $(PROJECT_ROOT)/eco/late.tcl $(PROJECT_ROOT)/eco/late_cones.py \
                  $(STAMPS)/node-eco.hash
LATE_ECO_RUN    = FLOW_VARIANT=$(LATE_VARIANT) run RUN_SCRIPT=$(PROJECT_ROOT)/eco/late.tcl RUN_LOG_NAME_STEM=5_late \
                  LATE_SOURCE_DIR=$(WORK_HOME)/results/asap7/svd_node/$(FLOW_VARIANT)_eco \
                  LATE_FROZEN_NETLIST=$(WORK_HOME)/results/asap7/svd_node/$(FLOW_VARIANT)/1_2_yosys.v \
                  LATE_NETLIST=$(LATE_RESULTS)/1_2_yosys.v LATE_INSTANCE=$(LATE_INSTANCE) \
                  'LATE_REGISTERS=$(LATE_REGISTERS)' LATE_PLACE_DENSITY=$(LATE_PLACE_DENSITY) && \
                  $(call ORFS,node) FLOW_VARIANT=$(LATE_VARIANT) do-6_report do-gds

node-late: node-eco
$(eval $(call stage,node,late,late-synth,,$(LATE_ECO_INPUTS),$(LATE_ECO_RUN)))

# =============================================================================
# Views of the patched node
# =============================================================================
# One corner a session, as for the frozen node
LATE_VIEW_RUN     = FLOW_VARIANT=$(LATE_VARIANT) run RUN_SCRIPT=$(COMMON_FLOW)/write_view.tcl ABSTRACT_SOURCE=6_final
LATE_ABSTRACT_RUN = $(LATE_VIEW_RUN) CORNERS=slow RUN_LOG_NAME_STEM=write_view_slow && \
                    $(call ORFS,node) $(LATE_VIEW_RUN) CORNERS=fast RUN_LOG_NAME_STEM=write_view_fast && \
                    $(call ORFS,node) $(LATE_VIEW_RUN) CORNERS=typical RUN_LOG_NAME_STEM=write_view_typical

$(eval $(call stage,node,late-abstract,late,,$(COMMON_FLOW)/write_view.tcl,$(LATE_ABSTRACT_RUN)))

# The patched abstract keeps the frozen outline, pins and obstructions
node-late-abstract-check: node-abstract node-late-abstract
	$(PYTHON) scripts/check_abstract.py $(NODE_VIEW)/svd_node.lef $(LATE_RESULTS)/svd_node.lef
