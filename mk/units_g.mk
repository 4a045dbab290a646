UNITS_G_BUILD := build/units_g
UNITS_G_TESTS := tests/units/datapath
UNITS_G_VERILATOR := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4
UNITS_G_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM

UNITS_G_CWBUF := rtl/clock_gate.sv rtl/patch_queue.sv rtl/sram_codeword.sv rtl/codeword_buffer.sv
UNITS_G_ACC := rtl/clock_gate.sv rtl/patch_queue.sv rtl/sram_accumulator.sv rtl/stripe_accumulator.sv
UNITS_G_REBUILD := rtl/pawnee_pkg.sv rtl/rebuild_unit.sv
UNITS_G_REWRITE := rtl/pawnee_pkg.sv rtl/clock_gate.sv rtl/bch_encoder.sv rtl/rewrite_unit.sv
UNITS_G_MODELS := tb/models/fakeram7_256x32.sv tb/models/fakeregfile_128x64.sv

# Sources of each bench, before its own file
UNITS_G_ICG := $(UNITS_G_TESTS)/ICGx1_ASAP7_75t_R.sv
UNITS_G_SRC_codeword_buffer := $(UNITS_G_CWBUF) tb/models/fakeram7_256x32.sv $(UNITS_G_ICG)
UNITS_G_SRC_stripe_accumulator := $(UNITS_G_ACC) tb/models/fakeregfile_128x64.sv $(UNITS_G_ICG)
UNITS_G_SRC_rebuild_unit := $(UNITS_G_REBUILD) $(sort $(UNITS_G_CWBUF) $(UNITS_G_ACC)) $(UNITS_G_MODELS) $(UNITS_G_ICG)
UNITS_G_SRC_rewrite_unit := $(UNITS_G_REWRITE) $(UNITS_G_ICG)

# The rewrite bench starts from random flop contents, which the power-on reset must clear.
UNITS_G_OPT_rewrite_unit := --x-initial unique --x-assign unique
UNITS_G_RUN_rewrite_unit := +verilator+rand+reset+2 +verilator+seed+7

.PHONY: test-units-g test-units-g-fault lint-units-g synth-units-g

# Build and run one bench: $(1) unit, $(2) folder, $(3) sources. The run must end with BENCH PASS.
define units_g_bench
	@mkdir -p $(2)
	@$(UNITS_G_VERILATOR) $(UNITS_G_OPT_$(1)) --Mdir $(2) --top-module $(1)_tb -o $(1)_tb $(3) $(UNITS_G_TESTS)/$(1)_tb.sv \
	  > $(2)/build.log 2>&1 || { tail -20 $(2)/build.log; echo "FAIL build of $(1)_tb"; exit 1; }
	@$(2)/$(1)_tb $(UNITS_G_RUN_$(1)) > $(2)/run.log 2>&1; \
	if grep -q "^BENCH PASS" $(2)/run.log && ! grep -q "BENCH FAIL" $(2)/run.log; then \
	  grep -v "^- \|BENCH PASS" $(2)/run.log; echo "PASS $(1)"; \
	else \
	  grep -m8 "BENCH FAIL\|Error\|error" $(2)/run.log; echo "FAIL $(1)"; exit 1; \
	fi
endef

test-units-g: lint-units-g
	$(call units_g_bench,codeword_buffer,$(UNITS_G_BUILD)/codeword_buffer,$(UNITS_G_SRC_codeword_buffer))
	$(call units_g_bench,stripe_accumulator,$(UNITS_G_BUILD)/stripe_accumulator,$(UNITS_G_SRC_stripe_accumulator))
	$(call units_g_bench,rebuild_unit,$(UNITS_G_BUILD)/rebuild_unit,$(UNITS_G_SRC_rebuild_unit))
	$(call units_g_bench,rewrite_unit,$(UNITS_G_BUILD)/rewrite_unit,$(UNITS_G_SRC_rewrite_unit))
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) synth-units-g

# Plant one fault in a copy of one RTL file and require its bench to fail: $(1) fault, $(2) unit, $(3) RTL file
define units_g_plant
	@mkdir -p $(UNITS_G_BUILD)/fault/$(1)
	@sed '$(UNITS_G_SED_$(1))' $(3) > $(UNITS_G_BUILD)/fault/$(1)/$(notdir $(3))
	@! cmp -s $(3) $(UNITS_G_BUILD)/fault/$(1)/$(notdir $(3)) || { echo "FAIL fault $(1) changed nothing"; exit 1; }
	@$(UNITS_G_VERILATOR) $(UNITS_G_OPT_$(2)) --Mdir $(UNITS_G_BUILD)/fault/$(1) --top-module $(2)_tb -o $(2)_tb \
	  $(patsubst $(3),$(UNITS_G_BUILD)/fault/$(1)/$(notdir $(3)),$(UNITS_G_SRC_$(2))) $(UNITS_G_TESTS)/$(2)_tb.sv \
	  > $(UNITS_G_BUILD)/fault/$(1)/build.log 2>&1 || { tail -20 $(UNITS_G_BUILD)/fault/$(1)/build.log; exit 1; }
	@$(UNITS_G_BUILD)/fault/$(1)/$(2)_tb $(UNITS_G_RUN_$(2)) > $(UNITS_G_BUILD)/fault/$(1)/run.log 2>&1; \
	if grep -q "BENCH FAIL" $(UNITS_G_BUILD)/fault/$(1)/run.log; then \
	  echo "PASS fault $(1) detected: $$(grep -m1 'BENCH FAIL' $(UNITS_G_BUILD)/fault/$(1)/run.log)"; \
	else \
	  echo "FAIL fault $(1) not detected by $(2)_tb"; exit 1; \
	fi
endef

# Planted faults: the sed command that plants each one
UNITS_G_SED_receive_priority := s/assign patch_write = !write_valid && /assign patch_write = /
UNITS_G_SED_ready_room_two := s/(DEPTH - 3)/(DEPTH - 2)/
UNITS_G_SED_early_marker := s/assign head_pop = patch_write /assign head_pop = (patch_state == PATCH_READ) /
UNITS_G_SED_no_forwarding := s/assign operand = forward ? last_data : read_data;/assign operand = read_data;/
UNITS_G_SED_patch_during_stream := s/assign patch_take = !stream_valid && /assign patch_take = /
UNITS_G_SED_failed_die_not_lost := s/lost = engine_uncorrectable | engine_failed;/lost = engine_uncorrectable;/
UNITS_G_SED_no_residue_recheck := s/engine_state <= ENGINE_CHECK;/engine_state <= ENGINE_REPORT;/
UNITS_G_SED_framing_counts_failed := s/if (engine_uncorrectable\[2 \* n\] && engine_uncorrectable\[2 \* n + 1\])/if (lost[2 * n] \&\& lost[2 * n + 1])/
UNITS_G_SED_reset_not_deferred := s/assign packet_reset = !por_rst_n || (!rst_n .*/assign packet_reset = !por_rst_n || !rst_n;/
UNITS_G_SED_power_on_deferred := s/assign packet_reset = !por_rst_n || (!rst_n && /assign packet_reset = (!por_rst_n || !rst_n) \&\& (/
UNITS_G_SED_no_parity_compare := s/assign mismatch = (parity != stored_parity);/assign mismatch = (parity != parity);/

test-units-g-fault:
	$(call units_g_plant,receive_priority,codeword_buffer,rtl/codeword_buffer.sv)
	$(call units_g_plant,early_marker,codeword_buffer,rtl/codeword_buffer.sv)
	$(call units_g_plant,ready_room_two,codeword_buffer,rtl/patch_queue.sv)
	$(call units_g_plant,no_forwarding,stripe_accumulator,rtl/stripe_accumulator.sv)
	$(call units_g_plant,patch_during_stream,stripe_accumulator,rtl/stripe_accumulator.sv)
	$(call units_g_plant,failed_die_not_lost,rebuild_unit,rtl/rebuild_unit.sv)
	$(call units_g_plant,no_residue_recheck,rebuild_unit,rtl/rebuild_unit.sv)
	$(call units_g_plant,framing_counts_failed,rebuild_unit,rtl/rebuild_unit.sv)
	$(call units_g_plant,reset_not_deferred,rewrite_unit,rtl/rewrite_unit.sv)
	$(call units_g_plant,power_on_deferred,rewrite_unit,rtl/rewrite_unit.sv)
	$(call units_g_plant,no_parity_compare,rewrite_unit,rtl/rewrite_unit.sv)

# Package constants that one unit does not use are not a fault of that unit, so UNUSEDPARAM is left out.
lint-units-g:
	verilator --lint-only -Wall $(UNITS_G_SRC_codeword_buffer) --top-module codeword_buffer
	verilator --lint-only -Wall $(UNITS_G_SRC_stripe_accumulator) --top-module stripe_accumulator
	verilator --lint-only -Wall -Wno-UNUSEDPARAM $(UNITS_G_REBUILD) --top-module rebuild_unit
	verilator --lint-only -Wall -Wno-UNUSEDPARAM $(UNITS_G_SRC_rewrite_unit) --top-module rewrite_unit

# Synthesis read check and cell counts, generic and mapped to the kit's slow-corner cells.
# The macros and the clock-gating cell come from their Liberty files as black boxes.
UNITS_G_CELLS := AO_RVT_SS_nldm_211120 INVBUF_RVT_SS_nldm_220122 OA_RVT_SS_nldm_211120 SIMPLE_RVT_SS_nldm_211120

synth-units-g:
	@mkdir -p $(UNITS_G_BUILD)/synth/lib
	@for cells in $(UNITS_G_CELLS); do \
	  zcat $(UNITS_G_LIB)/asap7sc7p5t_$$cells.lib.gz > $(UNITS_G_BUILD)/synth/lib/$$cells.lib || exit 1; \
	done
	@for top in codeword_buffer stripe_accumulator rebuild_unit rewrite_unit bch_encoder patch_queue; do \
	  { echo "read_liberty -lib $(UNITS_G_LIB)/fakeram7_256x32.lib"; \
	    echo "read_liberty -lib $(UNITS_G_LIB)/fakeregfile_128x64.lib"; \
	    echo "read_liberty -lib $(UNITS_G_LIB)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"; \
	    echo "read_slang rtl/pawnee_pkg.sv $(sort $(UNITS_G_CWBUF) $(UNITS_G_ACC)) rtl/rebuild_unit.sv rtl/clock_gate.sv \
	          rtl/bch_encoder.sv rtl/rewrite_unit.sv --top $$top"; \
	    echo "synth -top $$top -flatten"; \
	    echo "tee -o $(UNITS_G_BUILD)/synth/$$top.generic.txt stat"; \
	    echo "dfflibmap -liberty $(UNITS_G_LIB)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"; \
	    echo "abc $(foreach c,$(UNITS_G_CELLS),-liberty $(UNITS_G_BUILD)/synth/lib/$(c).lib)"; \
	    echo "tee -o $(UNITS_G_BUILD)/synth/$$top.mapped.txt stat"; \
	  } > $(UNITS_G_BUILD)/synth/$$top.ys; \
	  yosys -q -l $(UNITS_G_BUILD)/synth/$$top.log $(UNITS_G_BUILD)/synth/$$top.ys > /dev/null \
	    || { echo "FAIL synthesis of $$top"; exit 1; }; \
	  echo "$$top: $$(grep -m1 -E '^ +[0-9]+ +cells' $(UNITS_G_BUILD)/synth/$$top.generic.txt | awk '{print $$1}') generic cells," \
	       "$$(grep -m1 -E '^ +[0-9]+ +cells' $(UNITS_G_BUILD)/synth/$$top.mapped.txt | awk '{print $$1}') mapped cells"; \
	done
