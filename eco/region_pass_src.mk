# NOT PART OF THE BUILD. This file ran as mk/eco_src.mk at commit f5b9838, where rtl/ and tb/ were release 1.0's
# sources and eco/region_pass_rtl.patch and eco/region_pass_bench.patch applied to them. The patches are now part of
# rtl/ and tb/, and the layout is a new run, so the Makefile no longer includes this file. To run the ECO stage, check
# out f5b9838.
#
# ECO SOURCES
# The ECO patches go onto copies under build/eco/src, so rtl/ and tb/ stay as released and make still builds the
# frozen design from them. build/eco/design.json names the copies, and signoff reads it from the project's root.
# As in the flow stages, the copy depends on a content hash stamp alone, so file dates never trigger a rebuild.
ECO_BUILD   := build/eco
ECO_SRC     := $(ECO_BUILD)/src
ECO_PATCHES ?= eco/region_pass_rtl.patch eco/region_pass_bench.patch

# Files that a patch names outside rtl/ and tb/ are copied too
ECO_TOUCHED = $(shell sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $(ECO_PATCHES) | grep -v -e '^rtl/' -e '^tb/' \
	-e '^design\.json$$' | sort -u)
ECO_INPUTS = $(sort $(wildcard rtl/*) $(shell find tb -type f) design.json $(wildcard $(ECO_TOUCHED))) \
	$(ECO_PATCHES) mk/eco_src.mk

.PHONY: eco-src eco-force
eco-force:

$(ECO_BUILD)/stamps/src.sha: eco-force
	@mkdir -p $(@D)
	@{ sha256sum $(ECO_INPUTS) | cut -d ' ' -f 1; echo '$(ECO_PATCHES)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# GNU patch accepts a hunk at another line, but --fuzz=0 rejects one whose context differs, and a reject fails
# the target. The tree is built aside and moved in only when every patch applied.
$(ECO_BUILD)/design.json: $(ECO_BUILD)/stamps/src.sha
	rm -rf $@ $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new
	cp -r rtl tb design.json $(ECO_SRC).new/
	$(if $(wildcard $(ECO_TOUCHED)),cp --parents $(wildcard $(ECO_TOUCHED)) $(ECO_SRC).new/)
	for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -d $(ECO_SRC).new -p1 --fuzz=0 --batch --no-backup-if-mismatch --reject-file=- < $$patch || exit 1; \
	done
	rm -rf $(ECO_SRC)
	mv $(ECO_SRC).new $(ECO_SRC)
	python3 scripts/eco_design.py $(ECO_SRC) $(ECO_SRC)/design.json > $@.new
	mv $@.new $@

eco-src: $(ECO_BUILD)/design.json
