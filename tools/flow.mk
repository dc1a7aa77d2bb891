# Tool invocations of the flow: synthesis (gatesyn), place and route
# (laypnr running the OpenROAD flow scripts), equivalence (eqcheck).
# Included by the project Makefile, which sets BUILD, THREADS and RTL_FILES.

SYNTHESIS      ?= gatesyn
LAYOUT         ?= laypnr
EQUIVALENCE    ?= eqcheck
SIGNOFF_SDC    ?= $(abspath $(dir $(realpath $(shell command -v signoff)))../sdc.tcl)
export SIGNOFF_SDC

PLATFORM_DIR   := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR       := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS          := RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
STDCELL_SLOW   := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_SLOW      := $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
TECH_LEF       := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
STDCELL_LEF    := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SRAM_LEFS      := $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)

SYNTH_DIR      := $(BUILD)/synth
NETLIST        := $(SYNTH_DIR)/evp.v
ORFS_WORK      := $(abspath $(BUILD))/orfs
ORFS_RESULTS   := $(ORFS_WORK)/results/ihp-sg13g2/evp/base
ORFS_REPORTS   := $(ORFS_WORK)/reports/ihp-sg13g2/evp/base
FLOORPLAN_DB   := $(ORFS_RESULTS)/2_floorplan.odb
PLACED_DB      := $(ORFS_RESULTS)/3_place.odb
CTS_DB         := $(ORFS_RESULTS)/4_cts.odb
ROUTED_DB      := $(ORFS_RESULTS)/5_route.odb
PLACED_DEF     := $(BUILD)/evp_placed.def
PLACED_NETLIST := $(BUILD)/evp_placed.v

# Units kept apart in synthesis, for per-unit counts and placement bands
SYNTH_UNITS    := evp_slice evp_peak_search evp_dispatch evp_gather evp_engine evp_arbiter \
                  evp_correction evp_event_fifo evp_axis_out evp_regs
# Registers are mapped to the plain flop and swapped for its scan twin after
# synthesis, which has no scan mapping.
SYNTH_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dfrbpq_* sg13g2_sdf* sg13g2_dl*

SYNTH_ENV = SYNTH_DIR=$(SYNTH_DIR) SYNTH_THREADS=$(THREADS) STDCELL_SLOW_LIB=$(STDCELL_SLOW) \
            MACRO_SLOW_LIBS="$(SRAM_SLOW)" TECH_LEF=$(TECH_LEF) STDCELL_LEF=$(STDCELL_LEF) \
            MACRO_LEFS="$(SRAM_LEFS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_UNITS="$(SYNTH_UNITS)" \
            RTL_FILES="$(RTL_FILES)" SYNTH_SDC=constraints/evp_func.sdc

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       WORK_HOME=$(ORFS_WORK) OPENROAD_EXE=$$(command -v $(LAYOUT)) NETLIST=$(abspath $(NETLIST)) \
       NUM_CORES=$(THREADS) OR_SEED=1

LAYOUT_RUN = $(LAYOUT) -threads $(THREADS) -exit -no_init

SYNTH_VERSION  := $(shell $(SYNTHESIS) --version 2>/dev/null)
LAYOUT_VERSION := $(shell $(LAYOUT) -version 2>/dev/null | tail -1)

# synthesis; a constraint that it could not apply stops the build
$(NETLIST): $(call stamp,synth)
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	$(SYNTH_ENV) $(SYNTHESIS) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@if grep -q "SDC-00[0-9]" $(SYNTH_DIR)/synth.log; then grep "SDC-00[0-9]" $(SYNTH_DIR)/synth.log; echo "synthesis could not apply the constraints"; rm -f $@; exit 1; fi
	grep -E "FLOW-040|FLOW-042" $(SYNTH_DIR)/synth.log
	python3 scripts/cell_counts.py $(NETLIST) $(SYNTH_DIR)/units.tsv $(STDCELL_SLOW) $(SRAM_SLOW) > $(SYNTH_DIR)/cell_counts.txt
	cat $(SYNTH_DIR)/cell_counts.txt

# floorplan: outline, scan flops, pins, memories, bands and grid
$(FLOORPLAN_DB): $(NETLIST) $(call stamp,floorplan)
	$(ORFS) do-yosys do-1_synth do-floorplan

# global and detailed placement, then a DEF for the checks and sign-off
$(PLACED_DB): $(FLOORPLAN_DB) $(call stamp,place)
	$(ORFS) do-place

# clock tree, then global and detailed routing with fill
$(CTS_DB): $(PLACED_DB) $(call stamp,cts)
	$(ORFS) do-cts

$(ROUTED_DB): $(CTS_DB) $(call stamp,route)
	$(ORFS) do-route

$(PLACED_DEF) $(PLACED_NETLIST): $(PLACED_DB)
	echo 'read_db $(PLACED_DB); write_def $(PLACED_DEF); write_verilog $(PLACED_NETLIST)' > $(BUILD)/export.tcl
	$(LAYOUT_RUN) $(BUILD)/export.tcl > $(BUILD)/export.log 2>&1 || { tail $(BUILD)/export.log; exit 1; }

# placed timing at the slow corner, worst paths by unit
$(BUILD)/placed_timing.txt: $(PLACED_DB) scripts/placed_timing.tcl constraints/evp_func.sdc
	PLACED_DB=$(PLACED_DB) UNIT_MAP=$(SYNTH_DIR)/units.tsv REPORT=$@ \
	SLOW_LIBS="$(STDCELL_SLOW) $(SRAM_SLOW)" SDC=constraints/evp_func.sdc \
	$(LAYOUT_RUN) scripts/placed_timing.tcl > $(BUILD)/placed_timing.log 2>&1 || { tail -30 $(BUILD)/placed_timing.log; exit 1; }
	cat $@

# floorplan and scan targets on the placed design
CHECK_FLOOR = FLOW_DIR=flow LEFS="$(TECH_LEF) $(STDCELL_LEF) $(SRAM_LEFS)" $(LAYOUT_RUN) scripts/check_floorplan.tcl
CHECK_DESIGN = LEFS="$(TECH_LEF) $(STDCELL_LEF) $(SRAM_LEFS)" LIBS="$(STDCELL_SLOW) $(SRAM_SLOW)" \
               $(LAYOUT_RUN) scripts/check_design.tcl

# equivalence of the synthesized netlist with the RTL
EQ_DIR := $(BUILD)/eqcheck
$(EQ_DIR)/result.txt: $(NETLIST)
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(SYNTHESIS) ref --top evp $(foreach l,$(STDCELL_SLOW) $(SRAM_SLOW),--lib $(l)) --findings $(EQ_DIR)/in/findings.txt \
	    -o $(EQ_DIR)/in/ref.v $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1
	cp $(NETLIST) $(EQ_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	sed -e 's|@LIBS@|$(STDCELL_SLOW), $(SRAM_SLOW)|' tools/eqcheck.yaml | sed -e 's|\.lib |.lib, |g' -e 's|@THREADS@|$(THREADS)|' > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQUIVALENCE) --config job.yaml > eqcheck.log 2>&1; echo "exit $$?" > result.txt
	tail -5 $(EQ_DIR)/eqcheck.log; cat $@; grep -qx "exit 0" $@
