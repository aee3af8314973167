# -----------------------------------------------------------------------------
# bench.mk : function sign-off of the rounded write-back
# -----------------------------------------------------------------------------
ECO_SOURCES    = build/eco/src
ECO_WRITEBACK  = build/eco/writeback
ECO_TB_PATCHES = $(sort $(wildcard eco/tb/*.patch))

.PHONY: eco-bench-sources bench-eco bench-node-eco

# The testbench is copied afresh and patched beside the patched RTL, and the
# write-back values of every case are taken from the model
eco-bench-sources: eco-sources
	rm -rf $(ECO_SOURCES)/tb $(ECO_WRITEBACK)
	mkdir -p $(ECO_SOURCES)
	cp -r tb $(ECO_SOURCES)/tb
	for patch in $(ECO_TB_PATCHES); do patch -p1 -s -d $(ECO_SOURCES) < $$patch || exit 1; done
	$(PYTHON) eco/tb/writeback_parts.py tests/cases_eco $(ECO_WRITEBACK)

bench-eco: eco-bench-sources
	$(SIGNOFF) run signoff/svd_top_eco.toml -j $(JOBS) --only $(FUNCTION_CHECKS) --out build/signoff/svd_top_eco.function

bench-node-eco: eco-bench-sources
	$(SIGNOFF) run signoff/svd_node_eco.toml -j $(JOBS) --only $(FUNCTION_CHECKS) --out build/signoff/svd_node_eco.function
