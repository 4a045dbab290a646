UNITS_F_BUILD := build/units_f
UNITS_F_VERILATOR := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4
UNITS_F_ICG := tests/units/datapath/ICGx1_ASAP7_75t_R.sv

SCRUB_RTL := rtl/pawnee_pkg.sv rtl/scrub_controller.sv rtl/scrub_cmd_port.sv rtl/sram_cursor.sv rtl/sram_retire.sv \
             tb/models/fakeram7_256x34.sv tb/models/fakeram_256x64.sv
LOG_RTL := rtl/error_log.sv rtl/sram_log.sv tb/models/fakeram7_64x28.sv
APB_RTL := rtl/apb_regs.sv rtl/apb_bridge.sv rtl/sync_bit.sv rtl/clock_gate.sv $(UNITS_F_ICG)

SCRUB_TESTS := walk_single walk_multi walk_carry timeout rx_faults unexpected outcomes overwrite port framing reset apb_race
APB_TESTS := registers pslverr resets abandoned memory counters

.PHONY: test-units-f test-units-f-faults lint-units-f synth-units-f

# Build a bench: $(1) name, $(2) top, $(3) sources, $(4) RTL folder prefix
define units_f_build
	@mkdir -p $(UNITS_F_BUILD)/$(1)
	$(UNITS_F_VERILATOR) --Mdir $(UNITS_F_BUILD)/$(1) --top-module $(2) -o $(2) $(3) > $(UNITS_F_BUILD)/$(1)/build.log 2>&1 \
	  || { tail -20 $(UNITS_F_BUILD)/$(1)/build.log; exit 1; }
endef

# Run every test of a bench; each must end with BENCH PASS
define units_f_run
	@for t in $(3); do \
	  $(UNITS_F_BUILD)/$(1)/$(2) +test=$$t > $(UNITS_F_BUILD)/$(1)/$$t.log 2>&1; \
	  if grep -q "^BENCH PASS" $(UNITS_F_BUILD)/$(1)/$$t.log && ! grep -q "BENCH FAIL" $(UNITS_F_BUILD)/$(1)/$$t.log; then \
	    echo "PASS $(1) $$t"; \
	  else \
	    grep -m5 "ERROR\|FAIL" $(UNITS_F_BUILD)/$(1)/$$t.log; echo "FAIL $(1) $$t"; exit 1; \
	  fi; \
	done
endef

test-units-f:
	$(call units_f_build,scrub,scrub_controller_tb,$(SCRUB_RTL) tests/units/scrub/scrub_controller_tb.sv)
	$(call units_f_run,scrub,scrub_controller_tb,$(SCRUB_TESTS))
	$(call units_f_build,log,error_log_tb,$(LOG_RTL) tests/units/scrub/error_log_tb.sv)
	$(call units_f_run,log,error_log_tb,full)
	$(call units_f_build,apb,apb_regs_tb,$(APB_RTL) tests/units/apb/apb_regs_tb.sv)
	$(call units_f_run,apb,apb_regs_tb,$(APB_TESTS))

# Each fault is planted in a copy of one RTL file; the named unit test must then fail
test-units-f-faults:
	SCRUB_SRC="$(SCRUB_RTL) tests/units/scrub/scrub_controller_tb.sv" \
	LOG_SRC="$(LOG_RTL) tests/units/scrub/error_log_tb.sv" \
	APB_SRC="$(APB_RTL) tests/units/apb/apb_regs_tb.sv" \
	VERILATOR="$(UNITS_F_VERILATOR)" bash tests/units/scrub/plant_faults.sh $(UNITS_F_FAULT)

lint-units-f:
	verilator --lint-only -Wall rtl/pawnee_pkg.sv rtl/scrub_controller.sv rtl/scrub_cmd_port.sv rtl/sram_cursor.sv \
	  rtl/sram_retire.sv tb/models/fakeram7_256x34.sv tb/models/fakeram_256x64.sv --top-module scrub_controller \
	  -Wno-UNUSEDPARAM
	verilator --lint-only -Wall $(LOG_RTL) --top-module error_log
	verilator --lint-only -Wall $(APB_RTL) --top-module apb_regs

UNITS_F_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
UNITS_F_CELLS := SIMPLE AO OA INVBUF SEQ

# Synthesis read check and cell counts: generic, and mapped to the kit's slow-corner RVT cells
synth-units-f:
	@mkdir -p $(UNITS_F_BUILD)/synth
	@for c in $(UNITS_F_CELLS); do \
	  f=$$(ls $(UNITS_F_LIB)/asap7sc7p5t_$${c}_RVT_SS_nldm_*.lib* | head -1); \
	  case $$f in *.gz) zcat $$f > $(UNITS_F_BUILD)/synth/$$c.lib;; *) cp $$f $(UNITS_F_BUILD)/synth/$$c.lib;; esac; \
	done
	@libs=""; for c in $(UNITS_F_CELLS); do libs="$$libs -liberty $(UNITS_F_BUILD)/synth/$$c.lib"; done; \
	for top in scrub_controller error_log apb_regs; do \
	  { echo "read_liberty -lib $(UNITS_F_LIB)/fakeram7_256x34.lib"; \
	    echo "read_liberty -lib $(UNITS_F_LIB)/fakeram_256x64.lib"; \
	    echo "read_liberty -lib $(UNITS_F_LIB)/fakeram7_64x28.lib"; \
	    echo "read_liberty -lib $(UNITS_F_BUILD)/synth/SEQ.lib"; \
	    echo "read_slang rtl/pawnee_pkg.sv rtl/sync_bit.sv rtl/clock_gate.sv rtl/sram_cursor.sv rtl/sram_retire.sv \
	          rtl/sram_log.sv rtl/scrub_cmd_port.sv rtl/scrub_controller.sv rtl/error_log.sv rtl/apb_bridge.sv \
	          rtl/apb_regs.sv --top $$top"; \
	    echo "synth -top $$top"; \
	    echo "tee -o $(UNITS_F_BUILD)/synth/$$top.generic.txt stat"; \
	    echo "dfflibmap -liberty $(UNITS_F_BUILD)/synth/SEQ.lib"; \
	    echo "abc $$libs"; \
	    echo "opt_clean"; \
	    echo "tee -o $(UNITS_F_BUILD)/synth/$$top.mapped.txt stat $$libs"; \
	  } > $(UNITS_F_BUILD)/synth/$$top.ys; \
	  yosys -q -l $(UNITS_F_BUILD)/synth/$$top.log $(UNITS_F_BUILD)/synth/$$top.ys > /dev/null \
	    || { echo "FAIL synthesis of $$top"; exit 1; }; \
	  echo "$$top: $$(grep -m1 -E '^ +[0-9]+ +cells' $(UNITS_F_BUILD)/synth/$$top.generic.txt | awk '{print $$1}') generic cells," \
	       "$$(grep -m1 -E '^ +[0-9]+ +[0-9.E+]+ +cells' $(UNITS_F_BUILD)/synth/$$top.mapped.txt | awk '{print $$1}') mapped cells," \
	       "$$(grep -E 'DFF' $(UNITS_F_BUILD)/synth/$$top.mapped.txt | awk '{s+=$$1} END {print s}') flops"; \
	done
