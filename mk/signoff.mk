# SIGN-OFF
SIGNOFF_CONFIG = signoff/pawnee_ras.toml

.PHONY: lock signoff-front signoff-front-eco signoff-early signoff

lock:
	signoff lock

signoff-front:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/front

# The ECO configuration on the patched sources, for CI
signoff-front-eco: eco-src
	signoff run $(ECO_CONFIG) --only lock,design,bench -j 4 --out build/signoff/front_eco

signoff-early: build/flow/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early build/flow/3_place.odb --out build/signoff/early

# Every stage through the GDS and the hand-off views of both releases, then for each the command, our own checks and
# the Gray crossing report on the command's extraction: release 1.0 on build/flow, release 1.1 (the ECO) on build/eco.
# The checks run even when the command fails, and the target fails if any of them did. The command's figures go to
# runs/signoff.csv, under each configuration's name.
SIGNOFF_CORES := 12
ECO_CONFIG := signoff/pawnee_ras_eco.toml
ECO_CHECK_ENV := CHECK_DB=build/eco/6_final.odb CHECK_SIGNOFF=build/signoff/eco CHECK_CHAINS=build/eco/scan_chains_cts.txt \
	CHECK_DESIGN=build/eco/design.json CHECK_SYNTH=build/eco/1_synth.v CHECK_NAME=eco

signoff: final views pins eco-all
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --record --out build/signoff/full; status=$$?; \
	CHECK_SIGNOFF=build/signoff/full $(MAKE) --no-print-directory checks || status=1; \
	CHECK_SIGNOFF=build/signoff/full $(MAKE) --no-print-directory gray-report || status=1; \
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_CORES) --record --out build/signoff/eco || status=1; \
	$(ECO_CHECK_ENV) $(MAKE) --no-print-directory checks CHECKS_BUILD=build/checks/eco || status=1; \
	$(ECO_CHECK_ENV) $(MAKE) --no-print-directory gray-report CHECKS_BUILD=build/checks/eco \
		GRAY_DB=build/eco/6_final.odb GRAY_REPORT=reports/gray_crossings_eco.txt || status=1; \
	$(MAKE) --no-print-directory rx-latency RX_RTL="$(addprefix $(ECO_BUILD)/src/,$(RX_RTL))" RX_BUILD=build/eco/rx \
		RX_REPORT=reports/rx_latency_eco.txt || status=1; \
	exit $$status

# CROSSING BOUNDS
# sdc-check-fault drops the write pointer bounds from a copy of func.sdc, and the check must then fail on them.
SDC_CHECK_DB ?= build/flow/3_place.odb
SDC_CHECK = openroad -no_init -no_splash -threads 4 -exit tests/sdc/crossing_bounds.tcl

.PHONY: sdc-check sdc-check-fault

sdc-check: $(SDC_CHECK_DB)
	SDC_CHECK_DB=$(SDC_CHECK_DB) SDC_CHECK_SDC=constraints/func.sdc $(SDC_CHECK)

sdc-check-fault: $(SDC_CHECK_DB)
	@mkdir -p build/sdc
	grep -v 'g_wr_sync\*stage1\*\]$$' constraints/func.sdc > build/sdc/func_fault.sdc
	SDC_CHECK_DB=$(SDC_CHECK_DB) SDC_CHECK_SDC=build/sdc/func_fault.sdc $(SDC_CHECK) > build/sdc/fault.log 2>&1; \
	status=$$?; tail -3 build/sdc/fault.log; \
	test $$status -ne 0 && grep -q '^unbounded: rx_clk0 to core_clk at u_rx0/g_wr_sync' build/sdc/fault.log
