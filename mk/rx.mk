RX_BUILD := build/rx
RX_RTL := rtl/reset_sync.sv rtl/sync_bit.sv rtl/rx_channel.sv rtl/rx_deskew.sv
RX_KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
RX_VERILATOR := verilator --binary --timing -j 4 --timescale 1ps/1fs -Wno-fatal
RX_LIMIT ?= 9.0
RX_LATENCY := $(RX_BUILD)/latency/rx_latency_tb
RX_SEEDS := 1 2 3
RX_CASES := rx_reset core_reset flush overflow mismatch

.PHONY: test-rx rx-latency rx-lint rx-unit rx-synth rx-faults rx-latency-fault rx-data-fault

# BUILDS
$(RX_LATENCY): $(RX_RTL) tests/rx/rx_latency_tb.sv
	@mkdir -p $(RX_BUILD)
	$(RX_VERILATOR) --top-module rx_latency_tb -Mdir $(RX_BUILD)/latency -o rx_latency_tb \
	  $(RX_RTL) tests/rx/rx_latency_tb.sv > $(RX_BUILD)/latency_build.log 2>&1 \
	  || { tail -30 $(RX_BUILD)/latency_build.log; exit 1; }

$(RX_BUILD)/unit/sync/rx_sync_tb: rtl/reset_sync.sv rtl/sync_bit.sv tests/rx/rx_sync_tb.sv
	@mkdir -p $(RX_BUILD)/unit
	$(RX_VERILATOR) --top-module rx_sync_tb -Mdir $(RX_BUILD)/unit/sync -o rx_sync_tb $^ \
	  > $(RX_BUILD)/unit/sync_build.log 2>&1 || { tail -30 $(RX_BUILD)/unit/sync_build.log; exit 1; }

$(RX_BUILD)/unit/deskew/rx_deskew_tb: rtl/rx_deskew.sv tests/rx/rx_deskew_tb.sv
	@mkdir -p $(RX_BUILD)/unit
	$(RX_VERILATOR) --top-module rx_deskew_tb -Mdir $(RX_BUILD)/unit/deskew -o rx_deskew_tb $^ \
	  > $(RX_BUILD)/unit/deskew_build.log 2>&1 || { tail -30 $(RX_BUILD)/unit/deskew_build.log; exit 1; }

# The clock gate is simulated in Icarus on the kit's own cell model.
$(RX_BUILD)/unit/clock_gate.vvp: rtl/clock_gate.sv tests/rx/clock_gate_tb.sv
	@mkdir -p $(RX_BUILD)/unit
	test -f $(RX_KIT_CELLS)
	iverilog -g2012 -s clock_gate_tb -o $@ $^ $(RX_KIT_CELLS) > $(RX_BUILD)/unit/clock_gate_build.log 2>&1 \
	  || { cat $(RX_BUILD)/unit/clock_gate_build.log; exit 1; }

# LINT AND SYNTHESIS
rx-lint:
	@mkdir -p $(RX_BUILD)
	for top in reset_sync sync_bit rx_channel rx_deskew; do \
	  verilator --lint-only -Wall --top-module $$top $(RX_RTL) || exit 1; \
	done
	printf '`verilator_config\nlint_off -file "$(FLOW_HOME)/*"\n' > $(RX_BUILD)/kit_cells.vlt
	verilator --lint-only -Wall -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --top-module clock_gate \
	  $(RX_BUILD)/kit_cells.vlt rtl/clock_gate.sv $(RX_KIT_CELLS)
	@echo "RX LINT PASS"

# Generic counts from Yosys, then a rough ASAP7 mapping (RVT, slow corner, no scan) on a run-time copy of the kit's
# Liberty files.
RX_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
RX_LIB_COPY := $(RX_BUILD)/lib
RX_CELL_LIBS := SIMPLE_RVT_SS_nldm_211120 INVBUF_RVT_SS_nldm_220122 AO_RVT_SS_nldm_211120 OA_RVT_SS_nldm_211120

rx-synth:
	@mkdir -p $(RX_LIB_COPY)
	for lib in $(RX_CELL_LIBS); do \
	  zcat $(RX_LIB)/asap7sc7p5t_$$lib.lib.gz > $(RX_LIB_COPY)/$$lib.lib || exit 1; \
	done
	for top in rx_channel rx_deskew; do \
	  yosys -q -l $(RX_BUILD)/synth_$$top.log \
	    -p "read_slang $(RX_RTL); synth -flatten -top $$top; tee -o $(RX_BUILD)/synth_$$top.txt stat; \
	        dfflibmap -liberty $(RX_LIB)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib; \
	        abc -D 900 $(foreach lib,$(RX_CELL_LIBS),-liberty $(RX_LIB_COPY)/$(lib).lib); opt_clean; \
	        tee -o $(RX_BUILD)/synth_$${top}_asap7.txt stat" > /dev/null || exit 1; \
	  generic=$$(grep -E '^ +[0-9]+ cells$$' $(RX_BUILD)/synth_$$top.txt | awk '{print $$1}'); \
	  mapped=$$(grep -E '^ +[0-9]+ cells$$' $(RX_BUILD)/synth_$${top}_asap7.txt | awk '{print $$1}'); \
	  test -n "$$generic" -a -n "$$mapped" || exit 1; \
	  echo "$$top: $$generic generic cells, $$mapped ASAP7 cells"; \
	done

# RUNS
rx-unit: $(RX_BUILD)/unit/sync/rx_sync_tb $(RX_BUILD)/unit/deskew/rx_deskew_tb $(RX_BUILD)/unit/clock_gate.vvp
	$(RX_BUILD)/unit/sync/rx_sync_tb | tee $(RX_BUILD)/unit/sync.log | grep -q "^SYNC PASS"
	$(RX_BUILD)/unit/deskew/rx_deskew_tb | tee $(RX_BUILD)/unit/deskew.log | grep -q "^DESKEW PASS"
	vvp -n $(RX_BUILD)/unit/clock_gate.vvp | tee $(RX_BUILD)/unit/clock_gate.log | grep -q "^CLOCK GATE PASS"
	@echo "RX UNIT PASS"

# Eight seeds of steady traffic and two with media bubbles, each run to its own log. The report is committed, and
# it is written even when a run fails, so that the failing figures are kept.
RX_LATENCY_SEEDS := 1 2 3 4 5 6 7 8
RX_BUBBLE_SEEDS := 9 10
RX_REPORT := reports/rx_latency.txt

rx-latency: $(RX_LATENCY)
	@mkdir -p $(RX_BUILD)/latency_runs
	rm -f $(RX_BUILD)/latency_runs/*.log
	for seed in $(RX_LATENCY_SEEDS); do \
	  $(RX_LATENCY) +test=latency +seed=$$seed +stripes=6000 +limit_cycles=$(RX_LIMIT) \
	    > $(RX_BUILD)/latency_runs/steady_$$seed.log 2>&1 || true; \
	done
	for seed in $(RX_BUBBLE_SEEDS); do \
	  $(RX_LATENCY) +test=latency +seed=$$seed +stripes=6000 +bubbles +gap_min=4 +limit_cycles=$(RX_LIMIT) \
	    > $(RX_BUILD)/latency_runs/bubbles_$$seed.log 2>&1 || true; \
	done
	@mkdir -p $(dir $(RX_REPORT))
	tclsh scripts/rx_latency_report.tcl $(RX_LIMIT) $(RX_REPORT) \
	  $(foreach seed,$(RX_LATENCY_SEEDS),$(RX_BUILD)/latency_runs/steady_$(seed).log) \
	  $(foreach seed,$(RX_BUBBLE_SEEDS),$(RX_BUILD)/latency_runs/bubbles_$(seed).log)

test-rx: rx-lint rx-unit $(RX_LATENCY)
	for seed in $(RX_SEEDS); do \
	  for run in "+test=latency +stripes=3000" "+test=latency +stripes=1000 +bubbles +gap_min=4" $(foreach c,$(RX_CASES),"+test=$(c)"); do \
	    log=$(RX_BUILD)/run_$$(echo "$$run" | tr -c 'a-z0-9_=\n' '_')_$$seed.log; \
	    $(RX_LATENCY) $$run +seed=$$seed > $$log 2>&1; \
	    grep -q "^RX LATENCY PASS" $$log || { tail -20 $$log; echo "RX FAIL: $$run +seed=$$seed"; exit 1; }; \
	    printf '%-50s %s\n' "$$run +seed=$$seed" "$$(grep 'FIGURE rx_latency_bound' $$log)"; \
	  done; \
	done
	@echo "TEST RX PASS"

# FAULTS
# Each of these must fail: the latency limit lowered to 6 cycles, and a beat lost on lane 1 with the data check on.
rx-latency-fault: $(RX_LATENCY)
	$(RX_LATENCY) +test=latency +seed=1 +stripes=500 +limit_cycles=6.0

rx-data-fault: $(RX_LATENCY)
	$(RX_LATENCY) +test=latency +seed=1 +stripes=100 +slip

# Runs every fault above, and unit benches built on planted copies, and passes only if each one fails.
rx-faults: $(RX_LATENCY)
	@mkdir -p $(RX_BUILD)/faults
	sed 's/word_valid <= rd_en & agree & ~flush;/word_valid <= rd_en \& agree;/' rtl/rx_deskew.sv \
	  > $(RX_BUILD)/faults/rx_deskew.sv
	sed 's/stage2 <= stage1;/stage2 <= 1'"'"'b1;/' rtl/reset_sync.sv > $(RX_BUILD)/faults/reset_sync.sv
	sed 's/.SE(test_enable)/.SE(1'"'"'b0)/' rtl/clock_gate.sv > $(RX_BUILD)/faults/clock_gate.sv
	! cmp -s rtl/rx_deskew.sv $(RX_BUILD)/faults/rx_deskew.sv
	! cmp -s rtl/reset_sync.sv $(RX_BUILD)/faults/reset_sync.sv
	! cmp -s rtl/clock_gate.sv $(RX_BUILD)/faults/clock_gate.sv
	$(RX_VERILATOR) --top-module rx_deskew_tb -Mdir $(RX_BUILD)/faults/deskew -o rx_deskew_tb \
	  $(RX_BUILD)/faults/rx_deskew.sv tests/rx/rx_deskew_tb.sv > $(RX_BUILD)/faults/deskew_build.log 2>&1
	$(RX_VERILATOR) --top-module rx_sync_tb -Mdir $(RX_BUILD)/faults/sync -o rx_sync_tb \
	  $(RX_BUILD)/faults/reset_sync.sv rtl/sync_bit.sv tests/rx/rx_sync_tb.sv > $(RX_BUILD)/faults/sync_build.log 2>&1
	iverilog -g2012 -s clock_gate_tb -o $(RX_BUILD)/faults/clock_gate.vvp $(RX_BUILD)/faults/clock_gate.sv \
	  tests/rx/clock_gate_tb.sv $(RX_KIT_CELLS) > $(RX_BUILD)/faults/clock_gate_build.log 2>&1
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) rx-latency-fault > $(RX_BUILD)/faults/latency.log 2>&1
	grep -q "^RX LATENCY FAIL: bound" $(RX_BUILD)/faults/latency.log
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) rx-data-fault > $(RX_BUILD)/faults/data.log 2>&1
	grep -q "^ERROR .*lane 1 carries" $(RX_BUILD)/faults/data.log
	! $(RX_BUILD)/faults/deskew/rx_deskew_tb > $(RX_BUILD)/faults/deskew.log 2>&1
	grep -q "^DESKEW FAIL" $(RX_BUILD)/faults/deskew.log
	! $(RX_BUILD)/faults/sync/rx_sync_tb > $(RX_BUILD)/faults/sync.log 2>&1
	grep -q "^SYNC FAIL" $(RX_BUILD)/faults/sync.log
	! vvp -n $(RX_BUILD)/faults/clock_gate.vvp > $(RX_BUILD)/faults/clock_gate.log 2>&1
	grep -q "^CLOCK GATE FAIL" $(RX_BUILD)/faults/clock_gate.log
	@echo "RX FAULTS CAUGHT"
