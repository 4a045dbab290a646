BCH_BUILD := build/bch
PYTHON ?= python3

.PHONY: test-model test-model-fault bch-cases

test-model:
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m pytest -q -p no:cacheprovider model
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) model/gen_cases.py --check
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) tests/cases/bench/gen_bench_cases.py --check

bch-cases:
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) model/gen_cases.py

# Plants a wrong length test in a copy of the Berlekamp-Massey model, which the unit checks must catch.
test-model-fault:
	rm -rf $(BCH_BUILD)/model-fault
	mkdir -p $(BCH_BUILD)/model-fault
	cp model/*.py $(BCH_BUILD)/model-fault/
	sed -i 's/if delta != 0 and length <= r:/if delta != 0 and length < r:/' $(BCH_BUILD)/model-fault/bch.py
	! grep -q 'length <= r' $(BCH_BUILD)/model-fault/bch.py
	if PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m pytest -q -p no:cacheprovider $(BCH_BUILD)/model-fault > $(BCH_BUILD)/model-fault/pytest.log 2>&1; then \
	  echo "FAIL: planted model fault not detected"; exit 1; \
	fi
	grep -E "^[0-9]+ failed, [0-9]+ passed" $(BCH_BUILD)/model-fault/pytest.log
	@echo "PASS: planted model fault detected"

# RTL UNIT BENCHES
BCH_CHIEN_PARS := 8 10 16 20 32
BCH_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4
BCH_CORRECTOR_RTL := rtl/gf_pkg.sv rtl/clock_gate.sv rtl/bch_berlekamp.sv rtl/bch_chien.sv rtl/bch_corrector.sv
BCH_CORRECTOR_BENCH := tests/bch/ICGx1_ASAP7_75t_R.sv tests/bch/bch_corrector_tb.sv
BCH_CASES := $(wildcard tests/cases/bch/*.hex)

.PHONY: test-bch lint-bch test-bch-fault

$(BCH_BUILD)/syndrome_unit/syndrome_unit_tb: rtl/gf_pkg.sv rtl/syndrome_unit.sv tests/bch/syndrome_unit_tb.sv
	@mkdir -p $(@D)
	$(BCH_VERILATOR) --top-module syndrome_unit_tb -Mdir $(@D) $^ -o $(@F) > $(@D).log 2>&1 || (cat $(@D).log; exit 1)

$(BCH_BUILD)/bch_encoder/bch_encoder_tb: rtl/gf_pkg.sv rtl/bch_encoder.sv tests/bch/bch_encoder_tb.sv
	@mkdir -p $(@D)
	$(BCH_VERILATOR) --top-module bch_encoder_tb -Mdir $(@D) $^ -o $(@F) > $(@D).log 2>&1 || (cat $(@D).log; exit 1)

$(BCH_BUILD)/corrector_%/bch_corrector_tb: $(BCH_CORRECTOR_RTL) $(BCH_CORRECTOR_BENCH)
	@mkdir -p $(@D)
	$(BCH_VERILATOR) -GCHIEN_PAR=$* --top-module bch_corrector_tb -Mdir $(@D) $^ -o $(@F) > $(@D).log 2>&1 || (cat $(@D).log; exit 1)

BCH_BENCHES := $(BCH_BUILD)/syndrome_unit/syndrome_unit_tb $(BCH_BUILD)/bch_encoder/bch_encoder_tb \
  $(foreach p,$(BCH_CHIEN_PARS),$(BCH_BUILD)/corrector_$(p)/bch_corrector_tb)

lint-bch:
	verilator --lint-only -Wall --top-module syndrome_unit rtl/gf_pkg.sv rtl/syndrome_unit.sv
	verilator --lint-only -Wall --top-module bch_encoder rtl/bch_encoder.sv
	$(foreach p,$(BCH_CHIEN_PARS),verilator --lint-only -Wall -GCHIEN_PAR=$(p) --top-module bch_corrector $(BCH_CORRECTOR_RTL) tests/bch/ICGx1_ASAP7_75t_R.sv &&) true

test-bch: lint-bch $(BCH_BENCHES) $(BCH_CASES)
	@set -e; for bench in $(BCH_BENCHES); do \
	  $$bench > $$bench.log 2>&1 || { cat $$bench.log; echo "FAIL: $$bench"; exit 1; }; \
	  grep -E "^(PASS|bch_)" $$bench.log; \
	done

# Corrupts one expected value in a copy of each vector file, which every bench must then reject.
test-bch-fault: $(BCH_BENCHES)
	rm -rf $(BCH_BUILD)/cases-fault
	mkdir -p $(BCH_BUILD)/cases-fault
	cp tests/cases/bch/*.hex $(BCH_BUILD)/cases-fault/
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) model/gen_cases.py --corrupt $(BCH_BUILD)/cases-fault
	@set -e; for bench in $(BCH_BENCHES); do \
	  if $$bench +cases=$(BCH_BUILD)/cases-fault > $$bench.fault.log 2>&1; then \
	    echo "FAIL: $$bench passed a corrupted vector"; exit 1; \
	  fi; \
	  grep -m1 "FAIL" $$bench.fault.log; \
	done
	@echo "PASS: every BCH bench failed on its corrupted vector"

# TRIAL SYNTHESIS OF THE CORRECTOR
# Generic cell count, then a mapping by abc onto run-time copies of the ASAP7 RVT SS libraries,
# without the cells that the flow's platform settings exclude.
BCH_SYNTH_PARS := 8 16 32
BCH_DONT_USE := -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*
BCH_LIB_DIR := $(BCH_BUILD)/lib
BCH_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
BCH_GZ_LIBS := AO_RVT_SS_nldm_211120 INVBUF_RVT_SS_nldm_220122 OA_RVT_SS_nldm_211120 SIMPLE_RVT_SS_nldm_211120
BCH_SEQ_LIB := $(BCH_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
BCH_LIBS := $(foreach l,$(BCH_GZ_LIBS),$(BCH_LIB_DIR)/asap7sc7p5t_$(l).lib) $(BCH_SEQ_LIB)

.PHONY: synth-bch

$(BCH_LIB_DIR)/%.lib: $(BCH_NLDM)/%.lib.gz
	mkdir -p $(@D)
	gunzip -c $< > $@

$(BCH_SEQ_LIB): $(BCH_NLDM)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
	mkdir -p $(@D)
	cp $< $@

$(BCH_BUILD)/synth_%.log: $(BCH_CORRECTOR_RTL) $(BCH_LIBS)
	TMPDIR=/tmp yosys -p "read_liberty -lib $(BCH_SEQ_LIB); \
	  read_slang -G CHIEN_PAR=$* $(BCH_CORRECTOR_RTL) --top bch_corrector; \
	  chformal -remove; \
	  synth -top bch_corrector -flatten; \
	  tee -o $(BCH_BUILD)/synth_$*.generic stat; \
	  dfflibmap $(BCH_DONT_USE) -liberty $(BCH_SEQ_LIB); \
	  abc -D 941 $(BCH_DONT_USE) $(foreach l,$(BCH_LIBS),-liberty $(l)); \
	  opt_clean; \
	  tee -o $(BCH_BUILD)/synth_$*.mapped stat $(foreach l,$(BCH_LIBS),-liberty $(l))" > $@.tmp 2>&1 || (tail -20 $@.tmp; exit 1)
	mv $@.tmp $@

synth-bch: $(foreach p,$(BCH_SYNTH_PARS),$(BCH_BUILD)/synth_$(p).log)
	@for p in $(BCH_SYNTH_PARS); do \
	  generic=$$(awk '/ cells$$/ {print $$1; exit}' $(BCH_BUILD)/synth_$$p.generic); \
	  mapped=$$(awk '/ cells$$/ {print $$1; exit}' $(BCH_BUILD)/synth_$$p.mapped); \
	  area=$$(awk '/Chip area/ {print $$NF}' $(BCH_BUILD)/synth_$$p.mapped); \
	  flops=$$(awk '/DFF/ && $$NF ~ /ASAP7/ {n += $$1} END {print n}' $(BCH_BUILD)/synth_$$p.mapped); \
	  test -n "$$generic" -a -n "$$mapped" -a -n "$$area" || { echo "FAIL: no cell count for CHIEN_PAR=$$p"; exit 1; }; \
	  echo "bch_corrector CHIEN_PAR=$$p: $$generic generic cells, $$mapped ASAP7 cells ($$flops flops), $$area um2"; \
	done
