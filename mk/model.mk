# MURPHI MODELS OF THE STRIPE LOCK

MODEL_SRC := model/murphi
MODEL_OUT := build/model
MODEL_NAMES := lock_messages lock_pipeline
MODEL_CC := cc -std=gnu11 -O2 -mcx16 -pthread
MODEL_THREADS := 8
MODEL_SECONDS := 300

# name:model:constant:value:expected failure
MODEL_FAULTS := \
  read-before-settle:lock_messages:FAULT:1:data \
  free-at-commit:lock_messages:FAULT:2:unexpected \
  commit-after-overwrite:lock_messages:FAULT:3:ownership \
  host-ignores-hold:lock_messages:FAULT:4:order \
  free-waits-for-host:lock_messages:FAULT:5:deadlock \
  previous-compare:lock_pipeline:FAULT:1:data \
  settle-7:lock_pipeline:SETTLE:7:data \
  hold-hit-blocks-commit:lock_pipeline:FAULT:3:stuck \
  one-bit-writing:lock_pipeline:FAULT:4:data \
  held-write-enqueued:lock_pipeline:FAULT:5:order

.PHONY: model model-faults model-tools test-lock

model-tools:
	@command -v rumur >/dev/null || { echo "model: rumur is not installed (apt-get install rumur)"; exit 1; }
	@command -v timeout >/dev/null || { echo "model: timeout is not installed"; exit 1; }

# Every model must finish within MODEL_SECONDS with no error, deadlock or uncovered cover.
model: model-tools
	@mkdir -p $(MODEL_OUT)
	@for m in $(MODEL_NAMES); do \
	  rumur --deadlock-detection stuck --threads $(MODEL_THREADS) $(MODEL_SRC)/$$m.m -o $(MODEL_OUT)/$$m.c \
	    || { echo "model: rumur failed on $$m"; exit 1; }; \
	  $(MODEL_CC) $(MODEL_OUT)/$$m.c -o $(MODEL_OUT)/$$m || { echo "model: cc failed on $$m"; exit 1; }; \
	  start=$$(date +%s); \
	  timeout $(MODEL_SECONDS) $(MODEL_OUT)/$$m > $(MODEL_OUT)/$$m.log 2>&1; rc=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if [ $$rc -eq 124 ]; then echo "model: $$m timed out after $(MODEL_SECONDS) s"; exit 1; fi; \
	  if [ $$rc -ne 0 ] || ! grep -q "No error found" $(MODEL_OUT)/$$m.log; then \
	    grep -A2 "error trace for\|not hit\|violated" $(MODEL_OUT)/$$m.log | head -20; \
	    echo "model: $$m FAILED (exit $$rc, log $(MODEL_OUT)/$$m.log)"; exit 1; \
	  fi; \
	  echo "model: $$m passed, $$(grep -o '[0-9]* states, [0-9]* rules fired' $(MODEL_OUT)/$$m.log), $$seconds s"; \
	done

# Each planted fault must make its model fail with the expected property.
model-faults: model-tools
	@mkdir -p $(MODEL_OUT)/faults
	@missed=0; \
	for spec in $(MODEL_FAULTS); do \
	  name=$$(echo $$spec | cut -d: -f1); m=$$(echo $$spec | cut -d: -f2); \
	  constant=$$(echo $$spec | cut -d: -f3); value=$$(echo $$spec | cut -d: -f4); \
	  expect=$$(echo $$spec | cut -d: -f5); \
	  case $$expect in \
	    data) pattern='invariant "data:' ;; \
	    ownership) pattern='invariant "ownership:' ;; \
	    order) pattern='invariant "order:' ;; \
	    deadlock) pattern='liveness property "deadlock:' ;; \
	    unexpected) pattern='free of an entry that is free or writing' ;; \
	    stuck) pattern='stuck: a slot has waited' ;; \
	  esac; \
	  source=$(MODEL_OUT)/faults/$$name.m; \
	  sed "s/^  $$constant: [0-9]*;/  $$constant: $$value;/" $(MODEL_SRC)/$$m.m > $$source; \
	  grep -q "^  $$constant: $$value;" $$source || { echo "model-faults: $$name could not be planted"; exit 1; }; \
	  rumur --deadlock-detection stuck --threads $(MODEL_THREADS) --max-errors 20 --counterexample-trace off \
	    $$source -o $(MODEL_OUT)/faults/$$name.c >/dev/null || { echo "model-faults: rumur failed on $$name"; exit 1; }; \
	  $(MODEL_CC) $(MODEL_OUT)/faults/$$name.c -o $(MODEL_OUT)/faults/$$name || exit 1; \
	  timeout $(MODEL_SECONDS) $(MODEL_OUT)/faults/$$name > $(MODEL_OUT)/faults/$$name.log 2>&1; rc=$$?; \
	  if [ $$rc -ne 0 ] && [ $$rc -ne 124 ] && grep -q "$$pattern" $(MODEL_OUT)/faults/$$name.log; then \
	    echo "model-faults: $$name caught: $$(grep -m1 -o "$$pattern[^\"]*" $(MODEL_OUT)/faults/$$name.log)"; \
	  else \
	    echo "model-faults: $$name NOT caught as $$expect (exit $$rc, log $(MODEL_OUT)/faults/$$name.log)"; \
	    missed=$$((missed + 1)); \
	  fi; \
	done; \
	[ $$missed -eq 0 ] || { echo "model-faults: $$missed fault(s) not caught"; exit 1; }

# STRIPE LOCK UNIT BENCH

LOCK_OUT := build/model/lock
LOCK_TESTS := answer_cycle hold_go commit_race alloc_race free_race writing_count port_enable reset compare_bits random
LOCK_VERILATOR := verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -j 4

.PHONY: test-lock-faults

test-lock:
	@mkdir -p $(LOCK_OUT)
	@$(LOCK_VERILATOR) --Mdir $(LOCK_OUT) --top-module stripe_lock_tb -o stripe_lock_tb \
	  rtl/stripe_lock.sv tests/lock/stripe_lock_tb.sv > $(LOCK_OUT)/build.log 2>&1 \
	  || { tail -20 $(LOCK_OUT)/build.log; echo "test-lock: build failed"; exit 1; }
	@for t in $(LOCK_TESTS); do \
	  timeout 60 $(LOCK_OUT)/stripe_lock_tb +test=$$t > $(LOCK_OUT)/$$t.log 2>&1; \
	  if grep -q "^BENCH PASS" $(LOCK_OUT)/$$t.log && ! grep -q "BENCH FAIL\|Assertion failed" $(LOCK_OUT)/$$t.log; then \
	    echo "PASS lock $$t ($$(grep -o '[0-9]* checks' $(LOCK_OUT)/$$t.log))"; \
	  else \
	    grep -m5 "BENCH FAIL\|Assertion failed\|Error" $(LOCK_OUT)/$$t.log; echo "FAIL lock $$t"; exit 1; \
	  fi; \
	done

# Each fault is planted in a copy of the RTL; some test of the bench must then fail
test-lock-faults:
	@VERILATOR="$(LOCK_VERILATOR)" OUT=$(LOCK_OUT)/faults TESTS="$(LOCK_TESTS)" bash tests/lock/plant_faults.sh
