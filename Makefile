# -----------------------------------------------------------------------------
# Makefile : build, test and sign-off of Midships-SVD
# -----------------------------------------------------------------------------
SHELL     := /bin/bash
PYTHON    ?= python3
SIGNOFF   ?= signoff
JOBS      ?= 8

.PHONY: all ci ci-function ci-flow check-floorplan-top signoff-node signoff-top signoff-node-eco signoff-top-eco scan-shift-node scan-shift-top reset-four-state lint model cases cases-eco bench bench-node check-floorplan early signoff clean

all: node-place top-place

# -----------------------------------------------------------------------------
# Source checks
# -----------------------------------------------------------------------------
# Leaf cells and macros of the kit enter the lint as black boxes
KIT_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM

build/lint/cells.v:
	mkdir -p build/lint
	yosys -q -p "read_liberty -lib $(KIT_LIBS)/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib; \
	             read_liberty -lib $(KIT_LIBS)/fakeram_256x64.lib; write_verilog -blackboxes $@"

lint: build/lint/cells.v
	verilator --lint-only -Wall -Wno-fatal --top-module svd_top \
	  $$($(PYTHON) flow/common/design_files.py design.json) \
	  tb/models/fakeregfile_128x64.sv build/lint/cells.v

model:
	$(PYTHON) model/test_model.py

# Generated cases must equal the committed ones
cases:
	rm -rf build/cases
	mkdir -p build/cases
	SVD_CASE_ROOT=build/cases $(PYTHON) model/gen_cases.py
	SVD_CASE_ROOT=build/cases $(PYTHON) model/unit_vectors.py
	diff -r -x README.rst build/cases tests/cases

# Cases of the rounded basis write-back, kept apart from the frozen bench's
cases-eco:
	rm -rf build/cases_eco
	mkdir -p build/cases_eco
	SVD_ECO_CASE_ROOT=build/cases_eco $(PYTHON) model/gen_cases_eco.py
	diff -r -x README.rst build/cases_eco tests/cases_eco

# -----------------------------------------------------------------------------
# Function sign-off groups
# -----------------------------------------------------------------------------
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

bench:
	$(SIGNOFF) run signoff/svd_top.toml -j $(JOBS) --only $(FUNCTION_CHECKS) --out build/signoff/svd_top.function

bench-node:
	$(SIGNOFF) run signoff/svd_node.toml -j $(JOBS) --only $(FUNCTION_CHECKS) --out build/signoff/svd_node.function

# -----------------------------------------------------------------------------
# Implementation
# -----------------------------------------------------------------------------
include flow/flow.mk
include eco/eco.mk eco/bench.mk
include eco/late.mk eco/top_late.mk

NODE_RESULTS    = build/flow/results/asap7/svd_node/base
TOP_RESULTS     = build/flow/results/asap7/svd_top/base
NODE_PLACED_ODB = $(NODE_RESULTS)/3_place.odb
TOP_EARLY_INPUT = $(TOP_RESULTS)/1_2_yosys.v

check-floorplan: node-place
	CHECK_LEVEL=svd_node CHECK_ODB=$(NODE_PLACED_ODB) CHECK_CONFIG=flow/node/config.mk \
	  openroad -exit -no_init scripts/check_floorplan.tcl
	CHECK_ODB=$(NODE_PLACED_ODB) openroad -exit -no_init scripts/check_placed.tcl

# The top's floorplan on its placed database: outline, aspect ratio,
# channels, the strip east of node 7 and the pins by budget
check-floorplan-top: top-place
	CHECK_LEVEL=svd_top CHECK_ODB=$(TOP_RESULTS)/3_place.odb CHECK_CONFIG=flow/top/config.mk \
	  openroad -exit -no_init scripts/check_floorplan.tcl

early: node-place node-abstract top-synth
	$(SIGNOFF) run signoff/svd_node.toml -j $(JOBS) --early $(NODE_PLACED_ODB) --out build/signoff/svd_node.early
	$(SIGNOFF) run signoff/svd_top.toml -j $(JOBS) --early $(TOP_EARLY_INPUT) --out build/signoff/svd_top.early

# -----------------------------------------------------------------------------
# Own checks
# -----------------------------------------------------------------------------
NODE_FINAL    = build/flow/results/asap7/svd_node/base_eco
NODE_FINAL_DB = $(NODE_FINAL)/6_final.odb
TOP_FINAL     = build/flow/results/asap7/svd_top/base_vt
TOP_FINAL_DB  = $(TOP_FINAL)/6_final.odb

# Every chain of both levels, shifted through the final layouts' netlists
scan-shift-node: node-eco
	NODE_DB=$(NODE_FINAL_DB) scripts/scan_shift/scan_shift.sh node

scan-shift-top: node-eco top-vt
	NODE_DB=$(NODE_FINAL_DB) TOP_DB=$(TOP_FINAL_DB) scripts/scan_shift/scan_shift.sh top

# No control output unknown after both resets, on the RTL in four states
reset-four-state:
	scripts/reset_four_state/reset_four_state.sh

# Flat timing, insertion delay, skew and clock slew across both levels, one
# sta session a corner and mode; register stages of the chains; layout figures
STA_WORK      = build/checks
STA_RUNS      = ss.func ss.shift ff.func ff.shift
NODE_DEV_ODB ?= $(NODE_RESULTS)/4_cts.odb
TOP_DEV_ODB  ?= $(TOP_RESULTS)/3_place.odb

.PHONY: flat-timing latency-stages layout-figures sta-views-dev flat-timing-dev latency-stages-dev layout-figures-dev

CELL_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_L_1x_220121a.lef \
              asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef)

# The trunk's routed wires on M6 and M7 in the top's DEF, then one sta
# session a corner and mode, every part run even when one fails
define flat_runs
	@mkdir -p $(STA_WORK)/$(1); status=0; \
	$(if $(7),$(PYTHON) scripts/trunk_wires.py $(7) $(CELL_LEFS) $(8) 2>&1 | tee $(STA_WORK)/$(1)/trunk_wires.log; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || status=1;) \
	for run in $(STA_RUNS); do \
	  FLAT_CORNER=$${run%.*} FLAT_MODE=$${run#*.} FLAT_SDC=constraints/svd_top.$${run#*.}.sdc \
	  FLAT_TOP_NETLIST=$(2) FLAT_NODE_NETLIST=$(3) FLAT_TOP_SPEF=$(4) FLAT_NODE_SPEF=$(5) \
	  FLAT_REPORTS=$(STA_WORK)/$(1)/$$run $(6) \
	  sta -no_init -no_splash -threads 2 -exit scripts/flat_timing.tcl 2>&1 | tee $(STA_WORK)/$(1)/$$run.log; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	done; exit $$status
endef

flat-timing: node-eco top-vt
	$(call flat_runs,final,$(TOP_FINAL)/6_final.v,$(NODE_FINAL)/6_final.v,$(TOP_FINAL)/6_final.spef,$(NODE_FINAL)/6_final.spef,,$(TOP_FINAL)/6_final.def,$(NODE_RESULTS)/svd_node.lef)

# The same on the top reassembled on the node of the late ECO
NODE_LATE = build/flow/results/asap7/svd_node/base_late
TOP_LATE  = build/flow/results/asap7/svd_top/base_late

.PHONY: flat-timing-late
flat-timing-late: node-late top-late
	$(call flat_runs,late,$(TOP_LATE)/6_final.v,$(NODE_LATE)/6_final.v,$(TOP_LATE)/6_final.spef,$(NODE_LATE)/6_final.spef,,$(TOP_LATE)/6_final.def,$(NODE_LATE)/svd_node.lef)

latency-stages: node-eco top-vt
	LATENCY_TOP_NETLIST=$(TOP_FINAL)/6_final.v LATENCY_NODE_NETLIST=$(NODE_FINAL)/6_final.v \
	  sta -no_init -no_splash -threads 2 -exit scripts/latency_stages.tcl

layout-figures: node-eco top-vt
	FIGURES_NODE_ODB=$(NODE_FINAL)/6_final.odb FIGURES_TOP_ODB=$(TOP_FINAL)/6_final.odb \
	  openroad -threads 2 -exit -no_init scripts/layout_figures.tcl

# The mean clock arrival of scan shift at each level and corner, with the
# clock gates as the mode holds them and with every gate passing the edge: a
# measurement of the shift budgets' reference, without a limit
.PHONY: shift-mean
shift-mean: node-eco node-abstract top-vt
	@status=0; \
	for corner in ss ff; do \
	  lib=$(NODE_RESULTS)/svd_node_$$([ $$corner = ss ] && echo slow || echo fast).lib; \
	  SHIFT_TOP=svd_node SHIFT_NETLIST=$(NODE_FINAL)/6_final.v SHIFT_SPEF=$(NODE_FINAL)/6_final.spef \
	    SHIFT_SDC=constraints/svd_node.shift.sdc SHIFT_CORNER=$$corner \
	    sta -no_init -no_splash -threads 2 -exit scripts/shift_mean.tcl || status=1; \
	  SHIFT_TOP=svd_top SHIFT_NETLIST=$(TOP_FINAL)/6_final.v SHIFT_SPEF=$(TOP_FINAL)/6_final.spef \
	    SHIFT_SDC=constraints/svd_top.shift.sdc SHIFT_CORNER=$$corner SHIFT_EXTRA_LIBS=$$lib \
	    sta -no_init -no_splash -threads 2 -exit scripts/shift_mean.tcl || status=1; \
	done; exit $$status

# Every own check on a genuine bad input, each expected to fail, the slow
# cases of flat timing included (about 20 minutes and 6 GB more)
NEGATIVE_SLOW ?= 1
.PHONY: negative
negative: node-eco top-vt node-place node-late-abstract
	NODE_FINAL=$(NODE_FINAL) TOP_FINAL=$(TOP_FINAL) NODE_PLACED_ODB=$(NODE_PLACED_ODB) \
	  NEGATIVE_SLOW=$(NEGATIVE_SLOW) tests/negative/run.sh

# Layout pictures of the final layouts for runs/, without filler and tap cells
ASAP7_LEF    = $(FLOW_HOME)/platforms/asap7/lef
PICTURE_LEFS = $(ASAP7_LEF)/asap7_tech_1x_201209.lef $(ASAP7_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
               $(ASAP7_LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(ASAP7_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
               $(ASAP7_LEF)/fakeram_256x64.lef $(ASAP7_LEF)/fakeregfile_128x64.lef
PICTURE_HIDE = (FILLER|TAPCELL|DECAP).*

.PHONY: pictures
pictures: node-eco top-vt
	PNG_DEF=$(NODE_FINAL)/6_final.def PNG_LEFS="$(PICTURE_LEFS)" PNG_OUT=runs/svd_node_route.png \
	  PNG_WIDTH=200 PNG_HEIGHT=900 PNG_HIDE_CELLS='$(PICTURE_HIDE)' klayout -zz -r scripts/layout_png.py
	PNG_DEF=$(TOP_FINAL)/6_final.def PNG_LEFS="$(PICTURE_LEFS) $(NODE_RESULTS)/svd_node.lef" PNG_OUT=runs/svd_top_route.png \
	  PNG_WIDTH=760 PNG_HEIGHT=370 PNG_HIDE_CELLS='$(PICTURE_HIDE)' klayout -zz -r scripts/layout_png.py
	PNG_DEF=$(TOP_FINAL)/6_final.def PNG_LEFS="$(PICTURE_LEFS) $(NODE_RESULTS)/svd_node.lef" PNG_OUT=runs/svd_top_trunk.png \
	  PNG_WIDTH=760 PNG_HEIGHT=370 PNG_HIDE_CELLS='$(PICTURE_HIDE)' PNG_HIGHLIGHT_NETS='clock_(trunk|column).*' \
	  klayout -zz -r scripts/layout_png.py

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------
# Both levels' GDS, LEF, Liberty, netlist and SPEF from their final layouts,
# with a standalone SDC of each mode and corner. The top's GDS holds the
# node's.
VIEWS = build/views

# One standalone SDC of a level, mode and corner, with the port budgets
# written as numbers for that layout and checked in an sta session of its
# own. The reference arrival differs by about 70 ps between SS and FF, so
# each corner has its file.
define handoff_sdc
	HANDOFF_TOP=$(1) HANDOFF_SDC=constraints/$(1).$(2).sdc HANDOFF_NETLIST=$(4) HANDOFF_SPEF=$(5) \
	  HANDOFF_EXTRA_LIBS="$(6)" HANDOFF_CORNER=$(3) HANDOFF_OUT=$(7)/$(1).$(2).$(3).sdc \
	  HANDOFF_REPORTS=$(STA_WORK)/handoff/$(1).$(2).$(3) \
	  sta -no_init -no_splash -threads 2 -exit scripts/handoff_sdc.tcl
endef

# The views of one build of both levels: $(1) folder, $(2) node results of
# the final layout, $(3) node views, $(4) top results of the final layout
# (which hold its views too)
define level_views
	mkdir -p $(1)/svd_node $(1)/svd_top
	cp $(2)/6_final.gds  $(1)/svd_node/svd_node.gds
	cp $(2)/6_final.v    $(1)/svd_node/svd_node.v
	cp $(2)/6_final.spef $(1)/svd_node/svd_node.spef
	cp $(3)/svd_node.lef $(3)/svd_node_slow.lib $(3)/svd_node_typical.lib $(3)/svd_node_fast.lib $(1)/svd_node/
	$(call handoff_sdc,svd_node,func,ss,$(2)/6_final.v,$(2)/6_final.spef,,$(1)/svd_node)
	$(call handoff_sdc,svd_node,func,ff,$(2)/6_final.v,$(2)/6_final.spef,,$(1)/svd_node)
	$(call handoff_sdc,svd_node,shift,ss,$(2)/6_final.v,$(2)/6_final.spef,,$(1)/svd_node)
	$(call handoff_sdc,svd_node,shift,ff,$(2)/6_final.v,$(2)/6_final.spef,,$(1)/svd_node)
	cp $(4)/6_final.gds  $(1)/svd_top/svd_top.gds
	cp $(4)/6_final.v    $(1)/svd_top/svd_top.v
	cp $(4)/6_final.spef $(1)/svd_top/svd_top.spef
	cp $(4)/svd_top.lef $(4)/svd_top_slow.lib $(4)/svd_top_fast.lib $(1)/svd_top/
	$(call handoff_sdc,svd_top,func,ss,$(4)/6_final.v,$(4)/6_final.spef,$(3)/svd_node_slow.lib,$(1)/svd_top)
	$(call handoff_sdc,svd_top,func,ff,$(4)/6_final.v,$(4)/6_final.spef,$(3)/svd_node_fast.lib,$(1)/svd_top)
	$(call handoff_sdc,svd_top,shift,ss,$(4)/6_final.v,$(4)/6_final.spef,$(3)/svd_node_slow.lib,$(1)/svd_top)
	$(call handoff_sdc,svd_top,shift,ff,$(4)/6_final.v,$(4)/6_final.spef,$(3)/svd_node_fast.lib,$(1)/svd_top)
endef

# Frozen under build/views/frozen, after the late ECO under build/views/eco
.PHONY: views
views: node-abstract top-abstract node-late-abstract top-late-abstract
	rm -rf $(VIEWS)
	$(call level_views,$(VIEWS)/frozen,$(NODE_FINAL),$(NODE_RESULTS),$(TOP_FINAL))
	$(call level_views,$(VIEWS)/eco,$(NODE_LATE),$(NODE_LATE),$(TOP_LATE))

# Development on the placed or clock-tree databases, with placement estimates
sta-views-dev:
	mkdir -p $(STA_WORK)/dev
	VIEW_ODB=$(NODE_DEV_ODB) VIEW_SDC=constraints/svd_node.func.sdc \
	  VIEW_VERILOG=$(STA_WORK)/dev/svd_node.v VIEW_SPEF=$(STA_WORK)/dev/svd_node.estimated.spef \
	  openroad -threads 2 -exit -no_init scripts/sta_views.tcl > $(STA_WORK)/dev/svd_node.views.log
	VIEW_ODB=$(TOP_DEV_ODB) VIEW_SDC=constraints/svd_top.func.sdc VIEW_EXTRA_LIBS=$(NODE_RESULTS)/svd_node_slow.lib \
	  VIEW_VERILOG=$(STA_WORK)/dev/svd_top.v VIEW_SPEF=$(STA_WORK)/dev/svd_top.estimated.spef \
	  openroad -threads 2 -exit -no_init scripts/sta_views.tcl > $(STA_WORK)/dev/svd_top.views.log

flat-timing-dev:
	$(call flat_runs,dev,$(STA_WORK)/dev/svd_top.v,$(STA_WORK)/dev/svd_node.v,$(STA_WORK)/dev/svd_top.estimated.spef,$(STA_WORK)/dev/svd_node.estimated.spef,FLAT_PARASITICS=estimated)

latency-stages-dev:
	LATENCY_TOP_NETLIST=$(STA_WORK)/dev/svd_top.v LATENCY_NODE_NETLIST=$(STA_WORK)/dev/svd_node.v \
	  sta -no_init -no_splash -threads 2 -exit scripts/latency_stages.tcl

layout-figures-dev:
	FIGURES_NODE_ODB=$(NODE_DEV_ODB) FIGURES_TOP_ODB=$(TOP_DEV_ODB) FIGURES_UNROUTED=1 \
	  openroad -threads 2 -exit -no_init scripts/layout_figures.tcl

OWN_CHECKS = check-floorplan-top flat-timing latency-stages layout-figures scan-shift-node scan-shift-top reset-four-state negative

# -----------------------------------------------------------------------------
# Continuous integration and sign-off
# -----------------------------------------------------------------------------
# The function checks and the flow run side by side. The top in CI is
# synthesized against the placed node's views.
ci:
	$(MAKE) --no-print-directory --output-sync=line -j2 ci-function ci-flow

ci-function:
	$(MAKE) model cases cases-eco reset-four-state
	$(MAKE) bench bench-node JOBS=6
	$(MAKE) bench-eco bench-node-eco JOBS=6

# The top's synthesis needs no node view, so it runs beside the node's
# placement
ci-flow:
	$(MAKE) -j3 check-floorplan early NODE_ABSTRACT_SOURCE=3_place

# Every level to GDS, the whole sign-off of each and the own checks. Each part
# runs even when another fails, and any failure fails the target. The top's
# detailed routing, its ECO after the late change and its two sign-off runs
# take about 20 GB each, so the ECO is done before the top's sign-off starts.
signoff:
	status=0; \
	$(MAKE) -k signoff-node signoff-node-eco top-late top-late-abstract || status=1; \
	$(MAKE) -k -o signoff-node -o signoff-node-eco signoff-top signoff-top-eco views $(OWN_CHECKS) flat-timing-late || status=1; \
	exit $$status

# make signoff runs the release bars of the four configurations inside the
# build, each compared with its record in runs/signoff.csv. SIGNOFF_ARGS=
# --record instead writes the figures of a full run to that file.
SIGNOFF_ARGS ?= --release

signoff-node: node-eco node-abstract
	$(SIGNOFF) run signoff/svd_node.toml -j $(JOBS) $(SIGNOFF_ARGS) --out build/signoff/svd_node

signoff-top: top-vt signoff-node
	$(SIGNOFF) run signoff/svd_top.toml -j $(JOBS) $(SIGNOFF_ARGS) --out build/signoff/svd_top

# After the late ECO, the top's second sign-off run after its first
signoff-node-eco: node-late node-late-abstract eco-writeback
	$(SIGNOFF) run signoff/svd_node_eco.toml -j $(JOBS) $(SIGNOFF_ARGS) --out build/signoff/svd_node_eco

signoff-top-eco: top-late signoff-node-eco signoff-top eco-writeback
	$(SIGNOFF) run signoff/svd_top_eco.toml -j $(JOBS) $(SIGNOFF_ARGS) --out build/signoff/svd_top_eco

# The release bars alone, each level's run compared with its record in
# runs/signoff.csv, on a build that is already made. make signoff runs the
# same bars inside the build.
.PHONY: release
release: eco-writeback
	status=0; \
	for config in svd_node svd_node_eco svd_top svd_top_eco; do \
	  $(SIGNOFF) run signoff/$$config.toml -j $(JOBS) --release --out build/signoff/$$config.release || status=1; \
	done; \
	exit $$status

clean:
	rm -rf build/*
