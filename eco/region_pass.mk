# NOT PART OF THE BUILD. This file ran as mk/eco.mk at commit f5b9838, where rtl/ and tb/ were release 1.0's
# sources and eco/region_pass_rtl.patch and eco/region_pass_bench.patch applied to them. The patches are now part of
# rtl/ and tb/, and the layout is a new run, so the Makefile no longer includes this file. To run the ECO stage, check
# out f5b9838.
#
# RELEASE 1.1: REGION PASS ECO
#
# Release 1.0 stays as its frozen sources build it in build/flow. The patched
# sources (eco-src, mk/eco_src.mk) are synthesized in build/eco, and the ECO
# stage copies the changed cones into release 1.0's final database there. Fill,
# GDS and the views then come from the frozen finish and view scripts, run on
# build/eco. The same content-hash stamps as the other stages.

ECO_BUILD   := build/eco
ECO_STAMPS  := $(ECO_BUILD)/stamps
ECO_LOGS    := $(ECO_BUILD)/logs
ECO_VIEWS   := $(ECO_BUILD)/views
ECO_THREADS := 8
ECO_RTL_LIST = python3 -c 'import json; print(" ".join(json.load(open("$(CURDIR)/$(ECO_BUILD)/design.json"))["files"]))'

ECO_OPENROAD = FLOW_BUILD=$(ECO_BUILD) FLOW_BASE=$(BACKEND_BUILD) FLOW_SDC=$(BACKEND_SDC) QT_QPA_PLATFORM=offscreen \
	/usr/bin/time -f "$$stage: %e s, %M kB" openroad -no_init -no_splash -threads $(ECO_THREADS) -exit

define eco_stamp
$(ECO_STAMPS)/$(1).sha: $(2) eco-force
	@mkdir -p $$(@D)
	@sha256sum $(2) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

.PHONY: eco-force eco-synth eco-stage eco-final eco-views eco-pins eco-handoff eco-all
eco-force:

# SYNTHESIS
# The flow's own synthesis, run from build/eco/src so that the patched files are read as rtl/NAME.sv, as release
# 1.0's are. Yosys derives cell names from the source path and orders logic by them, so a path that followed the build
# folder's place on disk would change the netlist from one checkout to another.
ECO_RESULTS := $(ECO_BUILD)/orfs/results/asap7/pawnee_ras/base
ECO_ORFS_MAKE = cd $(ECO_BUILD)/src && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(ECO_BUILD)/orfs FLOW_VARIANT=base \
	NUM_CORES=$(ECO_THREADS) FLOW_RTL="$$($(ECO_RTL_LIST) | sed 's|$(ECO_BUILD)/src/||g')" \
	FLOW_SDC=$(CURDIR)/constraints/func.sdc DONT_USE_CELLS="$(FLOW_DONT_USE)"

$(ECO_STAMPS)/synth.sha: eco-src eco-force
	@mkdir -p $(@D)
	@{ sha256sum $$($(ECO_RTL_LIST)) flow/config.mk flow/synth_keep.tcl | cut -d ' ' -f 1; echo '$(FLOW_DONT_USE)'; } \
		| sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_BUILD)/1_synth.v: $(ECO_STAMPS)/synth.sha
	$(ECO_ORFS_MAKE) clean_synth
	$(ECO_ORFS_MAKE) $(CURDIR)/$(ECO_RESULTS)/1_2_yosys.v
	cp $(ECO_RESULTS)/1_2_yosys.v $@
	cp $(ECO_BUILD)/orfs/reports/asap7/pawnee_ras/base/synth_stat.txt $(ECO_BUILD)/synth_stat.txt

# The kit's file lists are release 1.0's.
$(ECO_BUILD)/platform.tcl: $(BACKEND_BUILD)/platform.tcl
	@mkdir -p $(@D)
	cp $< $@

eco-synth: $(ECO_BUILD)/1_synth.v $(ECO_BUILD)/platform.tcl

# STAGE INPUTS
ECO_STAGE_INPUTS := $(BACKEND_BUILD)/6_final.odb $(BACKEND_BUILD)/1_synth.v $(ECO_BUILD)/1_synth.v \
	$(BACKEND_BUILD)/scan_chains_cts.txt flow/eco_region_pass.tcl flow/eco_cones.py flow/eco_dump.tcl flow/fences.tcl \
	constraints/func.sdc constraints/shift.sdc
$(eval $(call eco_stamp,stage,$(ECO_STAGE_INPUTS)))

$(eval $(call eco_stamp,final,$(ECO_BUILD)/5_3_eco.odb flow/finish.tcl flow/picture.py))
$(eval $(call eco_stamp,views,$(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.gds flow/views.tcl \
	flow/view_sdc.tcl flow/view_sdc_read.tcl constraints/func.sdc constraints/shift.sdc))
$(eval $(call eco_stamp,pins,$(ECO_BUILD)/6_final.odb flow/pins.tcl))

# ECO STAGE
# Detailed routing takes 14 threads, with nothing else running.
$(ECO_BUILD)/5_3_eco.odb: private ECO_THREADS := 14

$(ECO_BUILD)/5_3_eco.odb: $(ECO_STAMPS)/stage.sha
	@mkdir -p $(ECO_LOGS) $(ECO_BUILD)/reports
	rm -f $@; set -o pipefail; stage=eco_region_pass; $(ECO_OPENROAD) flow/eco_region_pass.tcl 2>&1 \
		| tee $(ECO_LOGS)/5_3_eco.log

# FILL, GDS AND VIEWS
$(ECO_BUILD)/6_final.odb: $(ECO_STAMPS)/final.sha
	rm -f $@ $(ECO_BUILD)/6_final.gds; set -o pipefail; stage=final; \
		$(ECO_OPENROAD) flow/finish.tcl 2>&1 | tee $(ECO_LOGS)/6_final.log
	test -f $(ECO_BUILD)/6_final.gds

$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/6_final.odb

$(ECO_VIEWS)/pawnee_ras.lef $(ECO_VIEWS)/pins_south.txt: private ECO_THREADS := 4

$(ECO_VIEWS)/pawnee_ras.lef: $(ECO_STAMPS)/views.sha
	@mkdir -p $(ECO_VIEWS)
	rm -f $(ECO_VIEWS)/pawnee_ras*
	set -o pipefail; for corner in $(BACKEND_CORNERS); do \
		stage=views_$$corner; VIEW_DIR=$(ECO_VIEWS) VIEW_CORNER=$$corner $(ECO_OPENROAD) flow/views.tcl 2>&1 \
			| tee $(ECO_LOGS)/views_$$corner.log || exit 1; done
	set -o pipefail; for mode in $(BACKEND_MODES); do \
		stage=views_$$mode; VIEW_DIR=$(ECO_VIEWS) VIEW_MODE=$$mode $(ECO_OPENROAD) flow/view_sdc.tcl 2>&1 \
			| tee $(ECO_LOGS)/views_$$mode.log || exit 1; \
		stage=views_$${mode}_read; VIEW_DIR=$(ECO_VIEWS) VIEW_MODE=$$mode $(ECO_OPENROAD) flow/view_sdc_read.tcl 2>&1 \
			| tee $(ECO_LOGS)/views_$${mode}_read.log || exit 1; done
	cp $(ECO_BUILD)/6_final.gds $(ECO_VIEWS)/pawnee_ras.gds

$(ECO_VIEWS)/pins_south.txt: $(ECO_STAMPS)/pins.sha
	@mkdir -p $(ECO_VIEWS)
	set -o pipefail; stage=pins; VIEW_DIR=$(ECO_VIEWS) $(ECO_OPENROAD) flow/pins.tcl 2>&1 | tee $(ECO_LOGS)/pins.log

eco-stage: $(ECO_BUILD)/5_3_eco.odb
eco-final: $(ECO_BUILD)/6_final.odb
eco-views: $(ECO_VIEWS)/pawnee_ras.lef
eco-pins: $(ECO_VIEWS)/pins_south.txt
eco-all: eco-final eco-views eco-pins

# HAND-OFF SET OF RELEASE 1.1
# A view of release 1.1 that differs from release 1.0's committed one is
# copied into views/release_1_1; one that is equal is only listed as equal, in
# views/release_1_1/equal.txt, which this rule writes.
ECO_HANDOFF_DIR := views/release_1_1

eco-handoff: eco-views eco-pins
	@mkdir -p $(ECO_HANDOFF_DIR)
	rm -f $(ECO_HANDOFF_DIR)/*
	@echo "# Generated by make eco-handoff: release 1.1 views equal to release 1.0's in views/" > $(ECO_HANDOFF_DIR)/equal.txt
	@for file in $(HANDOFF_FILES); do \
		if cmp -s $(ECO_VIEWS)/$$file $(HANDOFF_DIR)/$$file; then echo $$file >> $(ECO_HANDOFF_DIR)/equal.txt; \
		else cp $(ECO_VIEWS)/$$file $(ECO_HANDOFF_DIR)/; echo "release 1.1 differs: $$file"; fi; done
	@if [ -f $(ECO_HANDOFF_DIR)/pins_south.txt ] || [ -f $(ECO_HANDOFF_DIR)/pins_north.txt ]; then \
		echo "eco-handoff: the pin order changed, which the frozen layout forbids"; exit 1; fi

.DELETE_ON_ERROR:
