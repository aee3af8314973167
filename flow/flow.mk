# -----------------------------------------------------------------------------
# flow.mk : staged implementation runs of the node and the top
# -----------------------------------------------------------------------------
# Each stage reruns only when the content of its inputs changes, which its
# stamp holds as a hash.  A stage's hash includes the one before it.

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME    ?= /opt/orfs/flow
WORK_HOME    ?= $(PROJECT_ROOT)/build/flow
FLOW_VARIANT ?= base
STAMPS        = $(WORK_HOME)/stamps/$(FLOW_VARIANT)

# Pinned thread count, so that runs repeat
NUM_CORES := 8

# The platform's list plus DFFHQx4, which has no scan twin
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

SHELL := /bin/bash

# One ORFS target at a time: its steps read each other's results
ORFS = $(MAKE) -j1 -C $(FLOW_HOME) --no-print-directory \
         DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(1)/config.mk \
         WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(FLOW_VARIANT) \
         PROJECT_ROOT=$(PROJECT_ROOT) NUM_CORES=$(NUM_CORES) \
         'DONT_USE_CELLS=$(DONT_USE)' $(ORFS_ARGS)

# Lines of one titled section of a level's config.mk, a title being a
# comment line between two rulers
section = awk -v title='$(subst %, ,$(2))' '{ line[NR] = $$0 } END { for (i = 1; i <= NR; i++) { if (line[i-1] ~ /^\# =+$$/ && line[i+1] ~ /^\# =+$$/ && line[i] ~ /^\# /) on = (line[i] == "\# " title); if (on) print line[i] } }' $(PROJECT_ROOT)/flow/$(1)/config.mk

# =============================================================================
# Stage rule
# =============================================================================
# $(1) level, $(2) stage, $(3) previous stage, $(4) config sections,
# $(5) input files, $(6) ORFS targets
define stage
.PHONY: $(1)-$(2)
$(1)-$(2): $(if $(3),$(1)-$(3))
	@mkdir -p $(STAMPS)
	@hash=$$$$( { $(if $(3),cat $(STAMPS)/$(1)-$(3).hash;) \
	             $(foreach title,$(4),$$(call section,$(1),$(title));) \
	             cat $(5); echo '$(ORFS_ARGS)'; } | sha256sum | cut -c1-64 ); \
	if [ "$$$$hash" = "$$$$(cat $(STAMPS)/$(1)-$(2).hash 2>/dev/null)" ]; then \
	  echo "$(1)-$(2): inputs unchanged"; \
	else \
	  rm -f $(STAMPS)/$(1)-$(2).hash && \
	  $$(call ORFS,$(1)) $(6) && \
	  echo $$$$hash > $(STAMPS)/$(1)-$(2).hash; \
	fi
endef

# =============================================================================
# Node partition
# =============================================================================
NODE_FLOW   = $(PROJECT_ROOT)/flow/node
COMMON_FLOW = $(PROJECT_ROOT)/flow/common
NODE_JSON   = $(PROJECT_ROOT)/designs/svd_node.json
NODE_RTL    = $(if $(NODE_VERILOG),$(NODE_VERILOG),$(addprefix $(PROJECT_ROOT)/,$(shell python3 $(COMMON_FLOW)/design_files.py $(NODE_JSON))))

NODE_SYNTH_INPUTS = $(sort $(NODE_RTL)) $(NODE_FLOW)/flow.sdc $(PROJECT_ROOT)/constraints/svd_node.func.sdc
NODE_FLOOR_INPUTS = $(NODE_FLOW)/pins.tcl $(NODE_FLOW)/macros.tcl $(NODE_FLOW)/writeback_region.tcl $(NODE_FLOW)/pdn.tcl \
                    $(COMMON_FLOW)/scan.tcl $(COMMON_FLOW)/scan_insert.tcl
NODE_PLACE_INPUTS = $(COMMON_FLOW)/scan.tcl $(COMMON_FLOW)/scan_stitch.tcl $(COMMON_FLOW)/supply_connect.tcl
NODE_CTS_INPUTS   = $(NODE_FLOW)/clock_tree.tcl $(COMMON_FLOW)/clock_groups.tcl $(COMMON_FLOW)/post_cts.tcl

$(eval $(call stage,node,synth,,Design Libraries%and%corners Synthesis,$(NODE_SYNTH_INPUTS),do-yosys-canonicalize do-yosys do-1_synth))
$(eval $(call stage,node,floorplan,synth,Floorplan,$(NODE_FLOOR_INPUTS),do-floorplan))
$(eval $(call stage,node,place,floorplan,Placement,$(NODE_PLACE_INPUTS),do-place))
$(eval $(call stage,node,cts,place,Clock%tree%and%repair,$(NODE_CTS_INPUTS),do-cts))
$(eval $(call stage,node,route,cts,Routing%and%abstract,/dev/null,do-route))
$(eval $(call stage,node,final,route,,/dev/null,do-finish do-gds))

# ECO on the routed node, as a run of its own: slew, setup and hold repair,
# and the nets of the routing markers rerouted. Views and sign-off read it.
NODE_ECO_DIR = $(WORK_HOME)/results/asap7/svd_node/$(FLOW_VARIANT)
# A first run that stops on a pin without an access point names its cell,
# and the second run reroutes that cell's nets too (see eco.tcl).
NODE_ECO_ARGS = FLOW_VARIANT=$(FLOW_VARIANT)_eco run RUN_SCRIPT=$(COMMON_FLOW)/eco.tcl RUN_LOG_NAME_STEM=5_eco \
                ECO_SOURCE_DIR=$(NODE_ECO_DIR) ECO_DRC_REPORT=$(WORK_HOME)/reports/asap7/svd_node/$(FLOW_VARIANT)/5_route_drc.rpt
NODE_ECO_RUN  = $(NODE_ECO_ARGS) ECO_FIRST_RUN=1 || $(call ORFS,node) $(NODE_ECO_ARGS) && \
                $(call ORFS,node) FLOW_VARIANT=$(FLOW_VARIANT)_eco do-6_report do-gds

$(eval $(call stage,node,eco,final,,$(COMMON_FLOW)/eco.tcl,$(NODE_ECO_RUN)))

# Views of the node, one corner a session: with both loaded, the fast view
# gets the slow clock-to-output. NODE_ABSTRACT_SOURCE = 3_place or 4_cts lets
# the top start before the node is routed.
NODE_ABSTRACT_SOURCE ?= 6_final
NODE_ABSTRACT_AFTER   = $(if $(filter 3_place,$(NODE_ABSTRACT_SOURCE)),place,$(if $(filter 4_cts,$(NODE_ABSTRACT_SOURCE)),cts,eco))
NODE_VIEW_SOURCE      = $(if $(filter eco,$(NODE_ABSTRACT_AFTER)),$(WORK_HOME)/results/asap7/svd_node/$(FLOW_VARIANT)_eco)
NODE_VIEW_RUN         = run RUN_SCRIPT=$(COMMON_FLOW)/write_view.tcl ABSTRACT_SOURCE=$(NODE_ABSTRACT_SOURCE) VIEW_SOURCE_DIR=$(NODE_VIEW_SOURCE)
NODE_ABSTRACT_RUN     = $(NODE_VIEW_RUN) CORNERS=slow RUN_LOG_NAME_STEM=write_view_slow && \
                        $(call ORFS,node) $(NODE_VIEW_RUN) CORNERS=fast RUN_LOG_NAME_STEM=write_view_fast && \
                        $(call ORFS,node) $(NODE_VIEW_RUN) CORNERS=typical RUN_LOG_NAME_STEM=write_view_typical

$(eval $(call stage,node,abstract,$(NODE_ABSTRACT_AFTER),,$(COMMON_FLOW)/write_view.tcl,$(NODE_ABSTRACT_RUN)))

# =============================================================================
# Top level
# =============================================================================
TOP_FLOW  = $(PROJECT_ROOT)/flow/top
TOP_JSON  = $(PROJECT_ROOT)/design.json
TOP_RTL   = $(addprefix $(PROJECT_ROOT)/,$(shell python3 $(COMMON_FLOW)/design_files.py $(TOP_JSON)))
NODE_VIEW = $(WORK_HOME)/results/asap7/svd_node/$(FLOW_VARIANT)

# Synthesis keeps the node a black box, so its views enter where the
# netlist is first read into a database
TOP_SYNTH_INPUTS = $(sort $(TOP_RTL)) $(TOP_FLOW)/flow.sdc $(TOP_FLOW)/reset_paths.tcl $(PROJECT_ROOT)/constraints/svd_top.func.sdc
TOP_FLOOR_INPUTS = $(TOP_FLOW)/pins.tcl $(TOP_FLOW)/macros.tcl $(TOP_FLOW)/pdn.tcl $(TOP_FLOW)/post_floorplan.tcl \
                   $(COMMON_FLOW)/scan.tcl $(COMMON_FLOW)/scan_insert.tcl \
                   $(NODE_VIEW)/svd_node.lef $(NODE_VIEW)/svd_node_slow.lib $(NODE_VIEW)/svd_node_fast.lib $(NODE_VIEW)/svd_node_typical.lib
TOP_PLACE_INPUTS = $(COMMON_FLOW)/scan.tcl $(COMMON_FLOW)/scan_stitch.tcl $(COMMON_FLOW)/supply_connect.tcl \
                   $(TOP_FLOW)/reset_places.tcl $(TOP_FLOW)/post_global_place.tcl $(TOP_FLOW)/pre_resize.tcl \
                   $(TOP_FLOW)/post_detail_place.tcl
TOP_CTS_INPUTS   = $(TOP_FLOW)/clock_trunk.tcl $(TOP_FLOW)/post_cts.tcl $(COMMON_FLOW)/clock_groups.tcl \
                   $(COMMON_FLOW)/pre_cts.tcl $(COMMON_FLOW)/post_cts.tcl

top-floorplan: node-abstract
top-final: node-eco
$(eval $(call stage,top,synth,,Design Libraries%and%corners Synthesis,$(TOP_SYNTH_INPUTS),do-yosys-canonicalize do-yosys))
$(eval $(call stage,top,floorplan,synth,Floorplan,$(TOP_FLOOR_INPUTS),do-1_synth do-floorplan))
$(eval $(call stage,top,place,floorplan,Placement,$(TOP_PLACE_INPUTS),do-place))
$(eval $(call stage,top,cts,place,Clock%tree%and%repair,$(TOP_CTS_INPUTS),do-cts))
TOP_GRT_INPUTS   = $(TOP_FLOW)/pre_global_route.tcl $(TOP_FLOW)/post_global_route.tcl $(TOP_FLOW)/trunk_layers.tcl

# Global and detailed routing are stages of their own, so that the trunk is
# judged on the global routes before detailed routing starts
$(eval $(call stage,top,grt,cts,Routing%and%abstract,$(TOP_GRT_INPUTS),do-5_1_grt))
$(eval $(call stage,top,route,grt,,/dev/null,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc))
$(eval $(call stage,top,final,route,,$(TOP_FLOW)/final_rc.tcl $(WORK_HOME)/results/asap7/svd_node/$(FLOW_VARIANT)_eco/6_final.gds,do-finish do-gds))

# ECO on the routed top with the node's script, as a run of its own, and the
# merged GDS written again from it. Flat timing read the top's input
# registers up to 7 ps worse in hold at FF than the top alone with the node's
# views (make flat-timing on run top-route-7), so the ECO repairs hold to a
# margin of 15 ps. The top's routing markers are not passed on: they name the
# trunk's nets as they were before the final stage renamed them, and they lie
# on its wide wires, which the ECO leaves as routed.
#
# In place of markers, the ECO reads the list of nets on pins with a bar on
# the lowest routing layer that pin_bar_nets.tcl writes, and routes those
# nets again (see there why).
# A run that still stops on a pin without an access point names its cell for
# the next one; the stage makes three runs at most.
TOP_ECO_DIR  = $(WORK_HOME)/results/asap7/svd_top/$(FLOW_VARIANT)
TOP_BAR_NETS = $(WORK_HOME)/results/asap7/svd_top/$(FLOW_VARIANT)_eco/pin_bar_nets.txt
TOP_ECO_ARGS = FLOW_VARIANT=$(FLOW_VARIANT)_eco run RUN_SCRIPT=$(COMMON_FLOW)/eco.tcl RUN_LOG_NAME_STEM=5_eco \
               ECO_SOURCE_DIR=$(TOP_ECO_DIR) ECO_DRC_REPORT=$(TOP_BAR_NETS) HOLD_SLACK_MARGIN=15
TOP_ECO_RUN  = FLOW_VARIANT=$(FLOW_VARIANT)_eco run RUN_SCRIPT=$(TOP_FLOW)/pin_bar_nets.tcl \
               RUN_LOG_NAME_STEM=5_eco_pin_bar_nets ECO_SOURCE_DIR=$(TOP_ECO_DIR) && \
               { $(call ORFS,top) $(TOP_ECO_ARGS) ECO_FIRST_RUN=1 || $(call ORFS,top) $(TOP_ECO_ARGS) || \
                 $(call ORFS,top) $(TOP_ECO_ARGS); } && \
               $(call ORFS,top) FLOW_VARIANT=$(FLOW_VARIANT)_eco do-6_report do-gds
$(eval $(call stage,top,eco,final,,$(COMMON_FLOW)/eco.tcl $(TOP_FLOW)/pin_bar_nets.tcl,$(TOP_ECO_RUN)))

# Threshold swaps on the setup misses that the ECO leaves, with no wire
# changed, and the merged GDS written again. The ECO repairs hold with no
# parasitics on the nets that it adds, so a new buffer's load does not count
# there (run top-eco-2).
TOP_VT_RUN = FLOW_VARIANT=$(FLOW_VARIANT)_vt run RUN_SCRIPT=$(COMMON_FLOW)/vt_swap.tcl RUN_LOG_NAME_STEM=5_vt_swap \
             VT_SOURCE_DIR=$(WORK_HOME)/results/asap7/svd_top/$(FLOW_VARIANT)_eco && \
             $(call ORFS,top) FLOW_VARIANT=$(FLOW_VARIANT)_vt do-6_report do-gds
$(eval $(call stage,top,vt,eco,,$(COMMON_FLOW)/vt_swap.tcl,$(TOP_VT_RUN)))

# Views of the top for chip integration from its final run, one corner a
# session: its LEF, and its Liberty at the two corners that its configuration
# lists
TOP_VIEW_RUN     = FLOW_VARIANT=$(FLOW_VARIANT)_vt run RUN_SCRIPT=$(COMMON_FLOW)/write_view.tcl ABSTRACT_SOURCE=6_final
TOP_ABSTRACT_RUN = $(TOP_VIEW_RUN) CORNERS=slow RUN_LOG_NAME_STEM=write_view_slow && \
                   $(call ORFS,top) $(TOP_VIEW_RUN) CORNERS=fast RUN_LOG_NAME_STEM=write_view_fast
$(eval $(call stage,top,abstract,vt,,$(COMMON_FLOW)/write_view.tcl,$(TOP_ABSTRACT_RUN)))
