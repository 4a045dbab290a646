# CLOCK TREE THROUGH HAND-OFF VIEWS
#
# The same content-hash stamps as the placement stages: a stage reruns only
# when the hash of its inputs changes. This file is read before mk/flow.mk, so
# it names its own paths; recipes use FLOW_OPENROAD from there.

BACKEND_BUILD   := build/flow
BACKEND_STAMPS  := $(BACKEND_BUILD)/stamps
BACKEND_LOGS    := $(BACKEND_BUILD)/logs
BACKEND_REPORTS := $(BACKEND_BUILD)/reports
BACKEND_VIEWS   := build/views
BACKEND_SDC     := constraints/func.sdc

# $(call backend_stamp,NAME,FILES) keeps stamps/NAME.sha equal to the hash of FILES.
define backend_stamp
$(BACKEND_STAMPS)/$(1).sha: $(2) backend-force
	@mkdir -p $$(@D)
	@sha256sum $(2) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

.PHONY: backend-force cts grt route eco final views pins handoff route-all
backend-force:

# STAGE INPUTS
$(eval $(call backend_stamp,cts,$(BACKEND_BUILD)/3_place.odb flow/cts.tcl flow/fences.tcl flow/scan_inputs.tcl flow/reports.tcl $(BACKEND_SDC)))
$(eval $(call backend_stamp,grt,$(BACKEND_BUILD)/4_cts.odb flow/global_route.tcl flow/fences.tcl flow/scan_inputs.tcl flow/reports.tcl $(BACKEND_SDC)))
$(eval $(call backend_stamp,route,$(BACKEND_BUILD)/5_1_grt.odb flow/detail_route.tcl $(BACKEND_SDC)))
$(eval $(call backend_stamp,eco,$(BACKEND_BUILD)/5_2_route.odb $(BACKEND_BUILD)/5_2_route.spef flow/eco.tcl flow/eco_swaps.tcl flow/fences.tcl $(BACKEND_SDC)))
$(eval $(call backend_stamp,final,$(BACKEND_BUILD)/5_3_eco.odb flow/finish.tcl flow/picture.py))
$(eval $(call backend_stamp,views,$(BACKEND_BUILD)/6_final.odb $(BACKEND_BUILD)/6_final.gds flow/views.tcl \
	flow/view_sdc.tcl flow/view_sdc_read.tcl constraints/func.sdc constraints/shift.sdc))
$(eval $(call backend_stamp,pins,$(BACKEND_BUILD)/6_final.odb flow/pins.tcl))

# STAGES
# A failing session leaves no database behind, so a stage never starts from a
# half-written one.
$(BACKEND_BUILD)/4_cts.odb: $(BACKEND_STAMPS)/cts.sha
	@mkdir -p $(BACKEND_LOGS) $(BACKEND_REPORTS)
	rm -f $@; set -o pipefail; stage=cts; $(FLOW_OPENROAD) flow/cts.tcl 2>&1 | tee $(BACKEND_LOGS)/4_cts.log

$(BACKEND_BUILD)/5_1_grt.odb: $(BACKEND_STAMPS)/grt.sha
	rm -f $@; set -o pipefail; stage=grt; $(FLOW_OPENROAD) flow/global_route.tcl 2>&1 | tee $(BACKEND_LOGS)/5_1_grt.log
	grep -E 'GRT-(0096|0101|0103)|Total +[0-9]' $(BACKEND_LOGS)/5_1_grt.log > $(BACKEND_REPORTS)/grt_overflow.txt || true

# Detailed routing is most of the run, so its two stages take 14 threads, with nothing else running.
$(BACKEND_BUILD)/5_2_route.odb $(BACKEND_BUILD)/5_3_eco.odb: private FLOW_THREADS := 14

$(BACKEND_BUILD)/5_2_route.odb: $(BACKEND_STAMPS)/route.sha
	rm -f $@; set -o pipefail; stage=route; $(FLOW_OPENROAD) flow/detail_route.tcl 2>&1 | tee $(BACKEND_LOGS)/5_2_route.log

$(BACKEND_BUILD)/5_3_eco.odb: $(BACKEND_STAMPS)/eco.sha
	rm -f $@; set -o pipefail; stage=eco; $(FLOW_OPENROAD) flow/eco.tcl 2>&1 | tee $(BACKEND_LOGS)/5_3_eco.log

$(BACKEND_BUILD)/6_final.odb: $(BACKEND_STAMPS)/final.sha
	rm -f $@ $(BACKEND_BUILD)/6_final.gds; set -o pipefail; stage=final; \
		$(FLOW_OPENROAD) flow/finish.tcl 2>&1 | tee $(BACKEND_LOGS)/6_final.log
	test -f $(BACKEND_BUILD)/6_final.gds

$(BACKEND_BUILD)/6_final.gds: $(BACKEND_BUILD)/6_final.odb
$(BACKEND_BUILD)/5_2_route.spef: $(BACKEND_BUILD)/5_2_route.odb

# HAND-OFF VIEWS
# One session for each corner (timing model and parasitics). Each mode's
# constraints are then written from its own SDC with the reference pins
# chosen on the slow corner's parasitics, and read back in a fresh session,
# which stops on any warning.
BACKEND_CORNERS := slow typical fast
BACKEND_MODES   := func shift

$(BACKEND_VIEWS)/pawnee_ras.lef $(BACKEND_VIEWS)/pins_south.txt: private FLOW_THREADS := 4

$(BACKEND_VIEWS)/pawnee_ras.lef: $(BACKEND_STAMPS)/views.sha
	@mkdir -p $(BACKEND_VIEWS)
	rm -f $(BACKEND_VIEWS)/pawnee_ras*
	set -o pipefail; for corner in $(BACKEND_CORNERS); do \
		stage=views_$$corner; VIEW_DIR=$(BACKEND_VIEWS) VIEW_CORNER=$$corner $(FLOW_OPENROAD) flow/views.tcl 2>&1 \
			| tee $(BACKEND_LOGS)/views_$$corner.log || exit 1; done
	set -o pipefail; for mode in $(BACKEND_MODES); do \
		stage=views_$$mode; VIEW_DIR=$(BACKEND_VIEWS) VIEW_MODE=$$mode $(FLOW_OPENROAD) flow/view_sdc.tcl 2>&1 \
			| tee $(BACKEND_LOGS)/views_$$mode.log || exit 1; \
		stage=views_$${mode}_read; VIEW_DIR=$(BACKEND_VIEWS) VIEW_MODE=$$mode $(FLOW_OPENROAD) flow/view_sdc_read.tcl 2>&1 \
			| tee $(BACKEND_LOGS)/views_$${mode}_read.log || exit 1; done
	cp $(BACKEND_BUILD)/6_final.gds $(BACKEND_VIEWS)/pawnee_ras.gds

$(BACKEND_VIEWS)/pins_south.txt: $(BACKEND_STAMPS)/pins.sha
	@mkdir -p $(BACKEND_VIEWS)
	set -o pipefail; stage=pins; VIEW_DIR=$(BACKEND_VIEWS) $(FLOW_OPENROAD) flow/pins.tcl 2>&1 | tee $(BACKEND_LOGS)/pins.log

$(BACKEND_VIEWS)/pins_north.txt: $(BACKEND_VIEWS)/pins_south.txt

# HAND-OFF SET
# The small views that chip integration reads are committed in views/, and
# the pin tables of doc/integration.rst are made from its pin files. GDS,
# netlist and parasitics stay in build/views.
HANDOFF_DIR   := views
HANDOFF_FILES := pawnee_ras.lef $(BACKEND_CORNERS:%=pawnee_ras_%.lib) $(BACKEND_MODES:%=pawnee_ras_%.sdc) \
	pins_south.txt pins_north.txt

handoff: views pins
	@mkdir -p $(HANDOFF_DIR)
	cp $(addprefix $(BACKEND_VIEWS)/,$(HANDOFF_FILES)) $(HANDOFF_DIR)/
	tclsh scripts/pin_tables.tcl $(HANDOFF_DIR)

cts: $(BACKEND_BUILD)/4_cts.odb
grt: $(BACKEND_BUILD)/5_1_grt.odb
route: $(BACKEND_BUILD)/5_2_route.odb
eco: $(BACKEND_BUILD)/5_3_eco.odb
final: $(BACKEND_BUILD)/6_final.odb
views: $(BACKEND_VIEWS)/pawnee_ras.lef
pins: $(BACKEND_VIEWS)/pins_south.txt
route-all: final

.DELETE_ON_ERROR:
