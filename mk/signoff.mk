# SIGN-OFF
SIGNOFF_CONFIG = signoff/pawnee_ras.toml

.PHONY: lock signoff-front signoff-early signoff

lock:
	signoff lock

signoff-front:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/front

signoff-early: build/flow/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early build/flow/3_place.odb --out build/signoff/early

# Every stage through the GDS and the hand-off views, then the command, our own checks and the Gray crossing report
# on the command's extraction. The checks run even when the command fails, and the target fails if any of them did.
# The command's figures go to runs/signoff.csv.
SIGNOFF_CORES := 12

signoff: final views pins
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --record --out build/signoff/full; status=$$?; \
	CHECK_SIGNOFF=build/signoff/full $(MAKE) --no-print-directory checks || status=1; \
	CHECK_SIGNOFF=build/signoff/full $(MAKE) --no-print-directory gray-report || status=1; \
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
