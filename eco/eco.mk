# -----------------------------------------------------------------------------
# eco.mk : patched sources of the late change
# -----------------------------------------------------------------------------
ECO_BUILD   = build/eco
ECO_SOURCES = $(ECO_BUILD)/src
ECO_STAGING = $(ECO_BUILD)/src.new
ECO_PATCHES = $(sort $(wildcard eco/rtl/*.patch)) $(sort $(wildcard eco/tb/*.patch))

# Top folders that a patch names, beside rtl and tb
ECO_TOUCHED = $(shell sed -n -e 's,^--- a/\([^/]*\)/.*,\1,p' -e 's,^+++ b/\([^/]*\)/.*,\1,p' $(ECO_PATCHES) /dev/null)
ECO_FOLDERS = $(wildcard $(sort rtl tb $(ECO_TOUCHED)))

.PHONY: eco-sources eco-lint

# The copy is rebuilt from the checkout each time, so no earlier patch
# remains in it. A hunk that needs fuzz fails, and so does a patch that
# is already applied.
eco-sources:
	rm -rf $(ECO_SOURCES) $(ECO_STAGING) $(ECO_BUILD)/svd_node.json $(ECO_BUILD)/design.json
	mkdir -p $(ECO_STAGING)
	cp -R $(ECO_FOLDERS) $(ECO_STAGING)/
	for patch_file in $(ECO_PATCHES); do \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_STAGING) -i $(CURDIR)/$$patch_file || exit 1; \
	done
	mv $(ECO_STAGING) $(ECO_SOURCES)
# File lists with the copied paths moved, from a patched description where there is one
	for design in designs/svd_node.json design.json; do \
	  source=$$design; \
	  if [ -f $(ECO_SOURCES)/$$design ]; then source=$(ECO_SOURCES)/$$design; fi; \
	  $(PYTHON) eco/relocate_design.py $$source $(ECO_SOURCES) $(ECO_BUILD)/$$(basename $$design) || exit 1; \
	done

# Same lint as the frozen sources get
eco-lint: eco-sources build/lint/cells.v
	verilator --lint-only -Wall -Wno-fatal --top-module svd_top \
	  $$($(PYTHON) flow/common/design_files.py $(ECO_BUILD)/design.json) \
	  $(ECO_SOURCES)/tb/models/fakeregfile_128x64.sv build/lint/cells.v
