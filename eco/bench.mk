# -----------------------------------------------------------------------------
# bench.mk : function sign-off of the rounded write-back
# -----------------------------------------------------------------------------
ECO_WRITEBACK = build/eco/writeback

.PHONY: eco-writeback bench-eco bench-node-eco

# eco-sources patches the testbench with the RTL. The write-back values of
# every case come from the model and are written afresh each time.
eco-writeback: eco-sources
	rm -rf $(ECO_WRITEBACK)
	$(PYTHON) eco/tb/writeback_parts.py tests/cases_eco $(ECO_WRITEBACK)

bench-eco: eco-writeback
	$(SIGNOFF) run signoff/svd_top_eco.toml -j $(JOBS) --only $(FUNCTION_CHECKS) --out build/signoff/svd_top_eco.function

bench-node-eco: eco-writeback
	$(SIGNOFF) run signoff/svd_node_eco.toml -j $(JOBS) --only $(FUNCTION_CHECKS) --out build/signoff/svd_node_eco.function
