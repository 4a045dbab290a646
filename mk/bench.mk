BENCH_BUILD := build/bench
BENCH_TOP := pawnee_ras_tb
BENCH_JOBS ?= 4

# RTL in design order, bench files and runs, as design.json gives them to signoff
BENCH_JSON = python3 -c "import json,sys; d=json.load(open('design.json')); print($(1))"
BENCH_RTL ?= $(shell $(call BENCH_JSON,' '.join(d['files'])))
BENCH_FILES ?= $(shell $(call BENCH_JSON,' '.join(d['bench']['files'])))
BENCH_RUNS ?= $(shell $(call BENCH_JSON,'\n'.join(p.replace(' '$(comma)'@') for p in d['bench']['plusargs'])))
BENCH_MODELS := $(sort $(wildcard tb/models/*.sv))
BENCH_PERIOD := +period_ns=0.9412
comma := ,

BENCH_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  -O1 -j $(BENCH_JOBS) --prefix Vbench -o bench -I. -Irtl

.PHONY: bench bench-build bench-one

# The clock gate cell, as signoff models it from Liberty: a latch open while CLK is low, and an AND
BENCH_CELLS := $(BENCH_BUILD)/cells/ICGx1_ASAP7_75t_R.sv

$(BENCH_CELLS):
	mkdir -p $(dir $@)
	printf '%s\n' 'module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);' \
	  '  logic open_enable;' '  always_latch if (!CLK) open_enable = ENA | SE;' '  assign GCLK = CLK & open_enable;' \
	  'endmodule' > $@

bench-build: $(BENCH_CELLS)
	mkdir -p $(BENCH_BUILD)
	verilator $(BENCH_FLAGS) --Mdir $(BENCH_BUILD)/obj --top-module $(BENCH_TOP) \
	  $(BENCH_RTL) $(BENCH_CELLS) $(BENCH_MODELS) $(BENCH_FILES) > $(BENCH_BUILD)/build.log 2>&1 || \
	  { grep -m5 '%Error' $(BENCH_BUILD)/build.log; exit 1; }

# One run: passes when its last line is BENCH PASS and nothing failed on the way
define bench_run
	@name=$$(echo '$(1)' | tr -d '+' | tr '@' ','); \
	log=$(BENCH_BUILD)/run.$$name.log; \
	start=$$(date +%s.%N); \
	$(BENCH_BUILD)/obj/bench +verilator+seed+1 $(subst @, ,$(1)) $(BENCH_PERIOD) > $$log 2>&1; code=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	last=$$(sed -n '/^- .*Verilog \$$finish/q;p' $$log | grep -v -e '^FIGURE ' -e '^- ' | grep -v '^\s*$$' | tail -1); \
	if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' $$log; then \
	  printf 'PASS %-28s %6.1f s  %s\n' "$$name" "$$seconds" "$$(grep -h '^FIGURE' $$log | tr '\n' ' ')"; \
	else \
	  printf 'FAIL %-28s %6.1f s  %s\n' "$$name" "$$seconds" "$$(grep -m1 -e 'BENCH FAIL' -e '%Error' $$log || echo "$$last")"; \
	  touch $(BENCH_BUILD)/failed; \
	fi

endef

bench: bench-build
	@rm -f $(BENCH_BUILD)/failed
	$(foreach run,$(BENCH_RUNS),$(call bench_run,$(run)))
	@test ! -f $(BENCH_BUILD)/failed

bench-one: bench-build
	@rm -f $(BENCH_BUILD)/failed
	$(call bench_run,+test=$(TEST)$(if $(SEED),@+seed=$(SEED)))
	@test ! -f $(BENCH_BUILD)/failed

# Planted faults at the ports: a wrapper around the real top, which is renamed in a copy under build/. Then faults
# planted by a substitution in a copy of one RTL file (the lock models' counterexamples). Each named run must fail.
BENCH_FAULTS := late_answer:workload hold_for_go:workload flipped_write_bit:correct

.PHONY: bench-faults

bench-faults:
	@for entry in $(BENCH_FAULTS); do \
	  fault=$${entry%%:*}; run=$${entry##*:}; dir=$(BENCH_BUILD)/fault-$$fault; \
	  mkdir -p $$dir; \
	  top=$$(echo '$(BENCH_RTL)' | tr ' ' '\n' | grep 'rtl/pawnee_ras\.sv$$'); \
	  sed -E 's/^module pawnee_ras([ #(]|$$)/module pawnee_ras_inner\1/' $$top > $$dir/pawnee_ras_inner.sv; \
	  rtl="$$(echo '$(BENCH_RTL)' | sed "s#[^ ]*rtl/pawnee_ras\.sv#$$dir/pawnee_ras_inner.sv tests/cases/bench/faults/$$fault.sv#")"; \
	  $(MAKE) -s bench-build BENCH_BUILD=$$dir BENCH_RTL="$$rtl" || exit 1; \
	  $$dir/obj/bench +verilator+seed+1 +test=$$run $(BENCH_PERIOD) > $$dir/run.log 2>&1; \
	  if grep -q 'BENCH FAIL' $$dir/run.log; then \
	    echo "caught $$fault in run $$run: $$(grep -m1 'BENCH FAIL' $$dir/run.log)"; \
	  else \
	    echo "MISSED $$fault in run $$run"; exit 1; \
	  fi; \
	done
	@grep -v '^#' tests/cases/bench/faults/substitutions.txt | while IFS='|' read -r fault run file expr; do \
	  dir=$(BENCH_BUILD)/fault-$$fault; \
	  mkdir -p $$dir; \
	  perl -0pe "$$expr" rtl/$$file > $$dir/$$file; \
	  if cmp -s rtl/$$file $$dir/$$file; then echo "$$fault could not be planted in rtl/$$file"; exit 1; fi; \
	  rtl="$$(echo '$(BENCH_RTL)' | sed "s#rtl/$$file#$$dir/$$file#")"; \
	  $(MAKE) -s bench-build BENCH_BUILD=$$dir BENCH_RTL="$$rtl" || exit 1; \
	  $$dir/obj/bench +verilator+seed+1 +test=$$run $(BENCH_PERIOD) > $$dir/run.log 2>&1; \
	  if grep -q 'BENCH FAIL' $$dir/run.log; then \
	    echo "caught $$fault in run $$run: $$(grep -m1 'BENCH FAIL' $$dir/run.log)"; \
	  else \
	    echo "MISSED $$fault in run $$run"; exit 1; \
	  fi; \
	done

# Reach probes: the bench is built again with a probe from tests/cases/bench/reach/ bound into the design, which the
# signoff bench never looks inside. The named run must pass and its probe must count at least one cycle.
BENCH_REACH ?= acc23_held:backlog

.PHONY: bench-reach

bench-reach:
	@for entry in $(BENCH_REACH); do \
	  probe=$${entry%%:*}; run=$${entry##*:}; dir=$(BENCH_BUILD)/reach-$$probe; \
	  $(MAKE) -s bench-build BENCH_BUILD=$$dir BENCH_FILES="$(BENCH_FILES) tests/cases/bench/reach/$$probe.sv" || exit 1; \
	  $$dir/obj/bench +verilator+seed+1 +test=$$run $(if $(SEED),+seed=$(SEED)) $(BENCH_PERIOD) \
	    > $$dir/run.$$run.log 2>&1; \
	  line=$$(grep -m1 "^REACH $$probe " $$dir/run.$$run.log); \
	  cycles=$$(echo "$$line" | sed -n "s/^REACH $$probe \([0-9][0-9]*\) cycles.*/\1/p"); \
	  if ! grep -q '^BENCH PASS' $$dir/run.$$run.log; then \
	    echo "run $$run failed with probe $$probe: $$(grep -m1 -e 'BENCH FAIL' -e '%Error' $$dir/run.$$run.log)"; exit 1; \
	  elif [ -z "$$cycles" ]; then \
	    echo "probe $$probe printed no count in run $$run"; exit 1; \
	  elif [ "$$cycles" -eq 0 ]; then \
	    echo "MISSED $$probe in run $$run: $$line"; exit 1; \
	  fi; \
	  echo "reached $$probe in run $$run: $$line"; \
	done
