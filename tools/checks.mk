# Simulation (poppy), cell models (gatesyn) and power analysis (laypnr) for
# the project's own checks of scan, reset state and power.
# Included by the project Makefile after flow.mk.

SIMULATOR      ?= poppy

SRAM_MODELS    := $(foreach m,$(SRAMS),$(SRAM_DIR)/verilog/$(m).v) \
                  $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                  $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
KIT_CELL_DIR   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# Poppy was seen to keep more cores busy than --threads gives it, so it
# gets one fewer than the flow. The RTL and scan runs take the kit's
# four-state cell models, without their timing.
SIM_THREADS    := $(shell echo $$(( $(THREADS) > 1 ? $(THREADS) - 1 : 1 )))
SIM            = $(SIMULATOR) sim --timescale 1ns/1ps -DFUNCTIONAL -nospecify --seed 1 \
                 --threads $(SIM_THREADS) --build-threads $(THREADS) $(SRAM_MODELS) \
                 -v $(KIT_CELL_DIR)/sg13g2_stdcell.v -v $(KIT_CELL_DIR)/sg13g2_udp.v

# The kit's cell models are cell-defined, so the activity file of a run on
# them names no cell pin, and power analysis finds activity on none. The
# power runs take synthesis's models instead, with a clock gate model of
# our own, since synthesis writes none for it.
CELL_MODELS    := $(BUILD)/sim/cells.v
POWER_SIM      = $(SIMULATOR) sim --timescale 1ns/1ps -DFUNCTIONAL --seed 1 \
                 --threads $(SIM_THREADS) --build-threads $(THREADS) $(SRAM_MODELS) \
                 $(CELL_MODELS) tests/cases/clock_gate_model.v

$(CELL_MODELS): $(STDCELL_SLOW)
	@mkdir -p $(dir $@)
	$(SYNTHESIS) models --lib $(STDCELL_SLOW) -o $@ > $@.log 2>&1 || { cat $@.log; rm -f $@; exit 1; }

# scan shift through the chains, as: $(SCAN_SHIFT) NETLIST +flops=N
SCAN_NETLIST   ?= $(PLACED_NETLIST)
SCAN_SHIFT     = $(SIM) --top scan_shift_tb tests/scan_shift_tb.sv
SCAN_FLOPS     = awk '/^ *sg13g2_sdf/ && $$2 !~ /^spare_/ { n++ } END { print n + 0 }'

# outputs after reset, as: $(RESET_STATE) RTL_FILES
RESET_STATE    = $(SIM) --top reset_state_tb tests/reset_state_tb.sv

# top-level bench with the claim checks bound into every slice, as:
# $(CLAIMS_BENCH) RTL_FILES +test=NAME (absolute paths, so that it can run
# in a folder of its own cases)
CLAIMS_BENCH   = $(SIM) --top evp_tb $(CURDIR)/tb/evp_tb.sv $(CURDIR)/tb/evp_slice_claims.sv

# Power at three loads. Each bench run on the netlist must pass, and gives
# its measurement window. A second run of the same load records activity
# from the window's start and stops at its end.
POWER_LOADS    := workload idle partial
POWER_DIR      := $(BUILD)/power
POWER_NETLIST  ?= $(PLACED_NETLIST)
POWER_DEF      ?= $(PLACED_DEF)
TYP_LIBS       := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                  $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
GATE_BENCH     = $(POWER_SIM) --top evp_tb tb/evp_tb.sv $(POWER_NETLIST)
POWER_REPORTS  := $(foreach load,$(POWER_LOADS),$(POWER_DIR)/$(load).json)

$(POWER_DIR)/%.bench.log: $(POWER_NETLIST) $(CELL_MODELS) tb/evp_tb.sv tests/cases/bench/%.hex
	@mkdir -p $(POWER_DIR)
	$(GATE_BENCH) +test=$* > $@.part 2>&1 || { tail -20 $@.part; exit 1; }
	grep -q "^BENCH PASS" $@.part
	grep -q "^FIGURE window_start_ns [0-9]" $@.part
	grep -q "^FIGURE window_end_ns [0-9]" $@.part
	mv $@.part $@

$(POWER_DIR)/%.saif: $(POWER_DIR)/%.bench.log tests/power_window.sv
	start=$$(awk '$$2 == "window_start_ns" {print $$3}' $<); \
	end=$$(awk '$$2 == "window_end_ns" {print $$3}' $<); \
	$(GATE_BENCH) tests/power_window.sv --top power_window +test=$* +window_end_ns=$$end \
	    --activity $@.part --activity-scope evp_tb.dut --activity-from $$(( start * 1000 )) \
	    > $(POWER_DIR)/$*.window.log 2>&1 || { tail -20 $(POWER_DIR)/$*.window.log; exit 1; }; \
	grep -q "^(DURATION $$(( (end - start) * 1000 )))" $@.part \
	    || { echo "$@: the activity does not span the window $$start to $$end ns"; exit 1; }
	grep -q "^power window ends at" $(POWER_DIR)/$*.window.log
	! grep -q "^MISS" $(POWER_DIR)/$*.window.log
	mv $@.part $@

$(POWER_DIR)/%.json: $(POWER_DIR)/%.saif $(POWER_DEF) scripts/power_report.tcl
	LIBS="$(TYP_LIBS)" LEFS="$(TECH_LEF) $(STDCELL_LEF) $(SRAM_LEFS)" DEF=$(POWER_DEF) \
	SDC="constraints/evp_func.sdc constraints/evp_func_case.sdc" SAIF=$< SCOPE=evp_tb/dut \
	REPORT=$(POWER_DIR)/$* $(LAYOUT_RUN) scripts/power_report.tcl > $(POWER_DIR)/$*.log 2>&1 \
	    || { rm -f $@; tail -20 $(POWER_DIR)/$*.log; exit 1; }

# The clock tree's database as DEF and netlist, for power with the tree
CTS_DEF        := $(BUILD)/evp_cts.def
CTS_NETLIST    := $(BUILD)/evp_cts.v
$(CTS_DEF) $(CTS_NETLIST): $(CTS_DB)
	echo 'read_db $(CTS_DB); write_def $(CTS_DEF); write_verilog $(CTS_NETLIST)' > $(BUILD)/export_cts.tcl
	$(LAYOUT_RUN) $(BUILD)/export_cts.tcl > $(BUILD)/export_cts.log 2>&1 || { tail $(BUILD)/export_cts.log; exit 1; }

.SECONDARY: $(foreach load,$(POWER_LOADS),$(POWER_DIR)/$(load).bench.log $(POWER_DIR)/$(load).saif)
