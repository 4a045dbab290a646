# OWN CHECKS
# Each check reads the database that scripts/checks/setup.tcl chooses, or the one named by CHECK_DB, and passes only
# on its own CHECK PASS line. Logs stay in build/checks.
CHECKS_BUILD := build/checks
CHECKS_FAULTS := $(CHECKS_BUILD)/faults
CHECKS_OPENROAD := QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads 4 -exit
CHECKS := gray slvt util clocks scan reset-x reset-race
CHECKS_HASH := \#

CHECK_COMMAND_gray = CHECK_BUILD=$(CHECKS_BUILD) $(CHECKS_OPENROAD) scripts/checks/gray.tcl
CHECK_COMMAND_slvt = $(CHECKS_OPENROAD) scripts/checks/slvt.tcl
CHECK_COMMAND_util = $(CHECKS_OPENROAD) scripts/checks/util.tcl
CHECK_COMMAND_clocks = $(CHECKS_OPENROAD) scripts/checks/clocks.tcl
CHECK_COMMAND_scan = python3 scripts/checks/scan.py
CHECK_COMMAND_reset-x = python3 scripts/checks/reset_x.py
CHECK_COMMAND_reset-race = python3 scripts/checks/reset_race.py

# $(call checks_run,NAME,LOG,ENVIRONMENT) runs one check into LOG, shows it without the tools' info lines and
# leaves the exit code in status.
checks_run = mkdir -p $(dir $(2)); $(3) $(CHECK_COMMAND_$(1)) > $(2) 2>&1; status=$$?; \
	grep -v -e '^\[INFO' -e '^\[WARNING' -e '^ *[0-9]*[$(CHECKS_HASH)] ' $(2);

.PHONY: checks checks-faults $(addprefix check-,$(CHECKS)) $(addsuffix -fault,$(addprefix check-,$(CHECK_FAULT_NAMES)))

$(addprefix check-,$(CHECKS)): check-%:
	@$(call checks_run,$*,$(CHECKS_BUILD)/$*.log,) \
	test $$status -eq 0 && grep -qx 'CHECK PASS $*' $(CHECKS_BUILD)/$*.log

# GRAY CROSSING REPORT
# The committed report is always taken from the final database, whose wires are extracted. It is copied even when
# the check fails, so that the failing figures are kept.
GRAY_REPORT ?= reports/gray_crossings.txt
GRAY_DB ?= build/flow/6_final.odb

.PHONY: gray-report
gray-report:
	@$(call checks_run,gray,$(CHECKS_BUILD)/gray.log,CHECK_DB=$(GRAY_DB)) \
	test -f $(CHECKS_BUILD)/gray_report.txt || { echo "the gray check wrote no report"; exit 1; }; \
	mkdir -p $(dir $(GRAY_REPORT)) && cp $(CHECKS_BUILD)/gray_report.txt $(GRAY_REPORT) || exit 1; \
	echo "report copied to $(GRAY_REPORT)"; \
	test $$status -eq 0 && grep -qx 'CHECK PASS gray' $(CHECKS_BUILD)/gray.log

checks:
	@failed=""; \
	for check in $(CHECKS); do $(MAKE) --no-print-directory check-$$check || failed="$$failed $$check"; done; \
	echo "own checks failed:$${failed:- none}"; test -z "$$failed"

# PLANTED FAULTS
# Each plant script writes a bad copy of the chosen database (or of the RTL), and the check must fail on it with
# its own CHECK FAIL line. On a database without a clock tree the clock check fails for that reason.
# The scan check has a second fault, a shift exception endpoint taken off its chain, and must name that flop.
# The reset race check must fail in each of its three cases.
CHECK_FAULT_NAMES := $(CHECKS) scan-exception
CHECK_OF_scan-exception := scan
CHECK_SAYS_scan-exception := not proved: u_rx0/g_wr_sync[0].u_sync.stage1
CHECK_SAYS_util := points: missed
CHECK_SAYS_reset-race := cases failed: commit launch response

CHECK_PLANT_gray = $(CHECKS_OPENROAD) tests/checks/plant_gray_fault.tcl
CHECK_PLANT_slvt = $(CHECKS_OPENROAD) tests/checks/plant_slvt_fault.tcl
CHECK_PLANT_util = $(CHECKS_OPENROAD) tests/checks/plant_util_fault.tcl
CHECK_PLANT_clocks = $(CHECKS_OPENROAD) tests/checks/plant_clock_fault.tcl
CHECK_PLANT_scan = $(CHECKS_OPENROAD) tests/checks/plant_scan_fault.tcl
CHECK_PLANT_scan-exception = $(CHECKS_OPENROAD) tests/checks/plant_scan_exception_fault.tcl
CHECK_PLANT_reset-x = python3 tests/checks/plant_reset_fault.py
CHECK_PLANT_reset-race = python3 tests/checks/plant_race_fault.py

CHECK_FAULT_gray = CHECK_DB=$(CHECKS_FAULTS)/gray.odb
CHECK_FAULT_slvt = CHECK_DB=$(CHECKS_FAULTS)/slvt.odb
CHECK_FAULT_util = CHECK_FLOORPLAN_DB=$(CHECKS_FAULTS)/util_floorplan.odb
CHECK_FAULT_clocks = CHECK_DB=$(CHECKS_FAULTS)/clocks.odb
CHECK_FAULT_scan = CHECK_DB=$(CHECKS_FAULTS)/scan.odb
CHECK_FAULT_scan-exception = CHECK_DB=$(CHECKS_FAULTS)/scan_exception.odb
CHECK_FAULT_reset-x = CHECK_NAME=fault CHECK_RTL_DIR=$(CHECKS_FAULTS)/rtl
CHECK_FAULT_reset-race = RACE_BUILD=$(CHECKS_FAULTS)/reset_race RACE_RTL_DIR=$(CHECKS_FAULTS)/reset_race_rtl

$(addsuffix -fault,$(addprefix check-,$(CHECK_FAULT_NAMES))): check-%-fault:
	@mkdir -p $(CHECKS_FAULTS)
	@$(CHECK_PLANT_$*) > $(CHECKS_FAULTS)/$*-plant.log 2>&1; \
	grep '^planted' $(CHECKS_FAULTS)/$*-plant.log || { tail -20 $(CHECKS_FAULTS)/$*-plant.log; \
	  echo "the fault for $* was not planted"; exit 1; }
	@$(call checks_run,$(or $(CHECK_OF_$*),$*),$(CHECKS_FAULTS)/$*.log,$(CHECK_FAULT_$*)) \
	if test $$status -ne 0 && grep -qx 'CHECK FAIL $(or $(CHECK_OF_$*),$*)' $(CHECKS_FAULTS)/$*.log \
	    && grep -qF '$(CHECK_SAYS_$*)' $(CHECKS_FAULTS)/$*.log; then \
	  echo "check $(or $(CHECK_OF_$*),$*) failed on its planted fault $*"; \
	else \
	  echo "check $(or $(CHECK_OF_$*),$*) passed the planted fault $*"; exit 1; \
	fi

checks-faults:
	@missed=""; \
	for fault in $(CHECK_FAULT_NAMES); do $(MAKE) --no-print-directory check-$$fault-fault || missed="$$missed $$fault"; done; \
	echo "planted faults that no check caught:$${missed:- none}"; test -z "$$missed"
