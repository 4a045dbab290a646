# SYNTHESIS THROUGH DETAILED PLACEMENT
#
# Each stage reruns only when the content hash of its inputs changes. A hash
# stamp under build/flow/stamps/ is rewritten only when the hash differs, and
# each database depends on its stamp alone, so file dates never trigger a run.

FLOW_BUILD   := build/flow
FLOW_ORFS    := $(FLOW_BUILD)/orfs
FLOW_RESULTS := $(FLOW_ORFS)/results/asap7/pawnee_ras/base
FLOW_STAMPS  := $(FLOW_BUILD)/stamps
FLOW_LOGS    := $(FLOW_BUILD)/logs
FLOW_THREADS := 8

FLOW_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || ls rtl/*.sv)
FLOW_SDC ?= $(firstword $(wildcard constraints/func.sdc) $(FLOW_BUILD)/clock_only.sdc)

# DFFHQx4 has no scan twin, so synthesis must not use it.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

FLOW_ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_ORFS) FLOW_VARIANT=base \
	NUM_CORES=$(FLOW_THREADS) FLOW_RTL="$(abspath $(FLOW_RTL))" FLOW_SDC=$(abspath $(FLOW_SDC)) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)"

FLOW_OPENROAD = FLOW_BUILD=$(FLOW_BUILD) FLOW_SDC=$(FLOW_SDC) QT_QPA_PLATFORM=offscreen \
	/usr/bin/time -f "$$stage: %e s, %M kB" openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit

# $(call flow_stamp,NAME,FILES,TEXT) keeps stamps/NAME.sha equal to the hash of the contents
# of FILES (not their names) and of TEXT.
# FILES are prerequisites only so that generated ones are made first.
define flow_stamp
$(FLOW_STAMPS)/$(1).sha: $(2) flow-force
	@mkdir -p $$(@D)
	@{ sha256sum $(2) | cut -d ' ' -f 1; echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

.PHONY: flow-force synth floorplan pdn scan place stitch dplace place-all floorplan-check floorplan-fault
flow-force:

# STAGE INPUTS
$(eval $(call flow_stamp,synth,$(FLOW_RTL) flow/config.mk flow/synth_keep.tcl,$(FLOW_DONT_USE)))
$(eval $(call flow_stamp,floorplan,$(FLOW_BUILD)/1_synth.v flow/floorplan.tcl flow/libraries.tcl $(FLOW_BUILD)/platform.tcl,))
$(eval $(call flow_stamp,pdn,$(FLOW_BUILD)/2_1_floorplan.odb flow/pdn.tcl flow/libraries.tcl,))
$(eval $(call flow_stamp,scan,$(FLOW_BUILD)/2_2_pdn.odb flow/scan_swap.tcl flow/libraries.tcl,))
$(eval $(call flow_stamp,gpl,$(FLOW_BUILD)/2_3_scan.odb flow/global_place.tcl flow/libraries.tcl flow/fences.tcl $(FLOW_SDC),))
$(eval $(call flow_stamp,stitch,$(FLOW_BUILD)/3_1_gpl.odb flow/stitch.tcl flow/libraries.tcl,))
$(eval $(call flow_stamp,dplace,$(FLOW_BUILD)/3_2_stitch.odb flow/detail_place.tcl flow/libraries.tcl flow/fences.tcl flow/timing_report.tcl flow/picture.py $(FLOW_SDC),))

# SYNTHESIS
$(FLOW_BUILD)/clock_only.sdc:
	@mkdir -p $(@D)
	printf 'create_clock -name core_clk -period 941.18 [get_ports core_clk]\n' > $@

$(FLOW_BUILD)/1_synth.v: $(FLOW_STAMPS)/synth.sha | $(FLOW_SDC)
	$(FLOW_ORFS_MAKE) clean_synth
	TMPDIR=/tmp $(FLOW_ORFS_MAKE) $(abspath $(FLOW_RESULTS))/1_2_yosys.v
	cp $(FLOW_RESULTS)/1_2_yosys.v $@
	cp $(FLOW_ORFS)/reports/asap7/pawnee_ras/base/synth_stat.txt $(FLOW_BUILD)/synth_stat.txt

# The kit's file lists as the ORFS configuration resolves them, for the Tcl stages.
# These also load SLVT, so that timing repair can swap single cells to it.
$(FLOW_BUILD)/platform.tcl: $(FLOW_STAMPS)/synth.sha
	@mkdir -p $(@D)
	$(FLOW_ORFS_MAKE) ASAP7_USE_VT="LVT RVT SLVT" -s print-PLATFORM_DIR print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS print-LIB_FILES \
		print-BC_NLDM_LIB_FILES print-ADDITIONAL_LIBS print-TAP_CELL_NAME print-MIN_ROUTING_LAYER \
		print-MAX_ROUTING_LAYER print-PLACE_SITE print-DONT_USE_CELLS \
		| sed -E 's/^([A-Z_]+): *(.*)$$/set \1 {\2}/' > $@

synth: $(FLOW_BUILD)/1_synth.v

# OPENROAD STAGES
$(FLOW_BUILD)/2_1_floorplan.odb: $(FLOW_STAMPS)/floorplan.sha
	@mkdir -p $(FLOW_LOGS) $(FLOW_BUILD)/reports
	rm -f $@; stage=floorplan; $(FLOW_OPENROAD) flow/floorplan.tcl 2>&1 | tee $(FLOW_LOGS)/2_1_floorplan.log; test -f $@

$(FLOW_BUILD)/2_2_pdn.odb: $(FLOW_STAMPS)/pdn.sha
	rm -f $@; stage=pdn; $(FLOW_OPENROAD) flow/pdn.tcl 2>&1 | tee $(FLOW_LOGS)/2_2_pdn.log; test -f $@

$(FLOW_BUILD)/2_3_scan.odb: $(FLOW_STAMPS)/scan.sha
	rm -f $@; stage=scan; $(FLOW_OPENROAD) flow/scan_swap.tcl 2>&1 | tee $(FLOW_LOGS)/2_3_scan.log; test -f $@

$(FLOW_BUILD)/3_1_gpl.odb: $(FLOW_STAMPS)/gpl.sha
	rm -f $@; stage=place; $(FLOW_OPENROAD) flow/global_place.tcl 2>&1 | tee $(FLOW_LOGS)/3_1_gpl.log; test -f $@

$(FLOW_BUILD)/3_2_stitch.odb: $(FLOW_STAMPS)/stitch.sha
	rm -f $@; stage=stitch; $(FLOW_OPENROAD) flow/stitch.tcl 2>&1 | tee $(FLOW_LOGS)/3_2_stitch.log; test -f $@

$(FLOW_BUILD)/3_place.odb: $(FLOW_STAMPS)/dplace.sha
	rm -f $@; stage=dplace; $(FLOW_OPENROAD) flow/detail_place.tcl 2>&1 | tee $(FLOW_LOGS)/3_3_dplace.log; test -f $@

floorplan: $(FLOW_BUILD)/2_1_floorplan.odb
pdn: $(FLOW_BUILD)/2_2_pdn.odb
scan: $(FLOW_BUILD)/2_3_scan.odb
place: $(FLOW_BUILD)/3_1_gpl.odb
stitch: $(FLOW_BUILD)/3_2_stitch.odb
dplace: $(FLOW_BUILD)/3_place.odb
place-all: dplace

# FLOORPLAN CHECK
floorplan-check: $(FLOW_BUILD)/3_place.odb
	FLOW_BUILD=$(FLOW_BUILD) FLOW_DB=$(FLOW_BUILD)/3_place.odb openroad -no_init -no_splash -threads 4 -exit \
		tests/floorplan/check.tcl

# A copy of the placed database with codeword buffer 0 turned upside down and
# rx0_data[0] moved to the north edge must fail the check on exactly those items.
floorplan-fault: $(FLOW_BUILD)/3_place.odb
	FLOW_BUILD=$(FLOW_BUILD) openroad -no_init -no_splash -exit tests/floorplan/plant_fault.tcl
	FLOW_BUILD=$(FLOW_BUILD) FLOW_DB=$(FLOW_BUILD)/fault.odb openroad -no_init -no_splash -threads 4 -exit \
		tests/floorplan/check.tcl > $(FLOW_BUILD)/reports/fault_check.txt 2>&1; test $$? -eq 1
	grep '^FAIL .*cwbuf0.* upright' $(FLOW_BUILD)/reports/fault_check.txt
	grep '^FAIL every pin on its edge .*rx0_data\[0\] on north' $(FLOW_BUILD)/reports/fault_check.txt
	grep '^floorplan: [0-9]* passed, [1-9][0-9]* failed' $(FLOW_BUILD)/reports/fault_check.txt
	@echo "floorplan check caught the planted faults"

# CI PLACEMENT
# CI places in a folder of its own with FLOW_LEAN set, so global placement is not
# timing-driven and detailed placement skips setup repair. Its placement differs
# from the real flow's, and the real flow's stamps and databases stay as they are.
CI_FLOW_BUILD   := build/ci/flow
CI_FLOW_THREADS := 10

.PHONY: ci-place ci-floorplan-check

ci-place:
	FLOW_LEAN=1 $(MAKE) --no-print-directory place-all FLOW_BUILD=$(CI_FLOW_BUILD) FLOW_THREADS=$(CI_FLOW_THREADS)

# Checks the database that ci-place left, and builds nothing.
ci-floorplan-check:
	FLOW_BUILD=$(CI_FLOW_BUILD) FLOW_DB=$(CI_FLOW_BUILD)/3_place.odb openroad -no_init -no_splash -threads 4 -exit \
		tests/floorplan/check.tcl

.DELETE_ON_ERROR: $(FLOW_BUILD)/1_synth.v
