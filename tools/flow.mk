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
FINAL_DB       := $(ORFS_RESULTS)/6_final.odb
FINAL_GDS      := $(BUILD)/evp_final.gds
FINAL_DEF      := $(BUILD)/evp_final.def
FINAL_NETLIST  := $(ORFS_RESULTS)/6_final.v
PLACED_DEF     := $(BUILD)/evp_placed.def
PLACED_NETLIST := $(BUILD)/evp_placed.v

# Units kept apart in synthesis, for per-unit counts and placement bands
SYNTH_UNITS    := evp_slice evp_peak_search evp_dispatch evp_gather evp_engine evp_arbiter \
                  evp_correction evp_event_fifo evp_axis_out evp_regs evp_mbist
# Registers are mapped to the plain flops and swapped for their scan twins
# after synthesis, which has no scan mapping. The flop without Q_N is
# allowed: its scan twin is 5.4 um2 smaller.
SYNTH_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dl*

# Area first: the clock is out of reach by synthesis's estimate in any case,
# and the layout's repair closes it. The netlist hangs on the order in which
# gates are met by about 2 %, and four tries keep the smallest (6,000 um2
# less than one on the RTL of release 1.2). The longest search (max, about
# nine minutes) took the start of release 1.4's RTL from 1,779,447 um2 at
# high with eight tries to 1,770,548, under the outline's 62 %. The RTL with
# the claims held through a block starts at 1,774,648 um2 with four tries,
# 1,773,567 with eight and 1,770,537 with sixteen, of 1,773,627 allowed;
# sixteen take about 33 minutes.
SYNTH_OPTIONS  ?= -goal area -effort max -tries 16

SYNTH_ENV = SYNTH_OPTIONS="$(SYNTH_OPTIONS)" SYNTH_DIR=$(SYNTH_DIR) SYNTH_THREADS=$(THREADS) STDCELL_SLOW_LIB=$(STDCELL_SLOW) \
            MACRO_SLOW_LIBS="$(SRAM_SLOW)" TECH_LEF=$(TECH_LEF) STDCELL_LEF=$(STDCELL_LEF) \
            MACRO_LEFS="$(SRAM_LEFS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_UNITS="$(SYNTH_UNITS)" \
            RTL_FILES="$(RTL_FILES)" SYNTH_SDC=constraints/evp_func.sdc

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       WORK_HOME=$(ORFS_WORK) OPENROAD_EXE=$$(command -v $(LAYOUT)) NETLIST=$(abspath $(NETLIST)) \
       NUM_CORES=$(THREADS) OR_SEED=1

LAYOUT_RUN = $(LAYOUT) -threads $(THREADS) -exit -no_init

# The tree builder's own options replace the flow's list. No buffer
# distance: a bound of 100 um (raised to 40 rows) doubled the tree's depth
# and took its latency from 2.1 to 3.7 ns. -latency_as_skew builds the
# latencies that flow/cts_pre.tcl sets on the memory read clocks.
# -buf_list takes the tree's cells from flow/cts.mk. Neither a looser bound
# on skew (0.6 ns built the same tree) nor another slew aim (0.065 to
# 0.15 ns) took power out of the tree (run record 029).
CTS_ARGS = -sink_clustering_size $$(CTS_CLUSTER_SIZE) -max_skew $$(CTS_MAX_SKEW) -latency_as_skew \
           -buf_list {$$(CTS_TREE_CELLS)}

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
	$(ORFS) do-cts CTS_ARGS='$(CTS_ARGS)'

$(ROUTED_DB): $(CTS_DB) $(call stamp,route)
	$(ORFS) do-route

# finished layout with extraction, and the GDS merged with the cells and memories
$(FINAL_DB): $(ROUTED_DB)
	$(ORFS) do-finish

$(FINAL_GDS): $(FINAL_DB)
	$(ORFS) do-gds
	cp $(ORFS_RESULTS)/6_final.gds $@

$(FINAL_DEF): $(FINAL_DB)
	echo 'read_db $(FINAL_DB); write_def $(FINAL_DEF)' > $(BUILD)/export_final.tcl
	$(LAYOUT_RUN) $(BUILD)/export_final.tcl > $(BUILD)/export_final.log 2>&1 || { tail $(BUILD)/export_final.log; exit 1; }

$(PLACED_DEF) $(PLACED_NETLIST): $(PLACED_DB)
	echo 'read_db $(PLACED_DB); write_def $(PLACED_DEF); write_verilog $(PLACED_NETLIST)' > $(BUILD)/export.tcl
	$(LAYOUT_RUN) $(BUILD)/export.tcl > $(BUILD)/export.log 2>&1 || { tail $(BUILD)/export.log; exit 1; }

# placed timing at the slow corner, worst paths by unit
$(BUILD)/placed_timing.txt: $(PLACED_DB) scripts/placed_timing.tcl constraints/evp_func.sdc
	PLACED_DB=$(PLACED_DB) UNIT_MAP=$(SYNTH_DIR)/units.tsv REPORT=$@ \
	SLOW_LIBS="$(STDCELL_SLOW) $(SRAM_SLOW)" SDC=constraints/evp_func.sdc \
	$(LAYOUT_RUN) scripts/placed_timing.tcl > $(BUILD)/placed_timing.log 2>&1 || { tail -30 $(BUILD)/placed_timing.log; exit 1; }
	cat $@

# Setup and hold of the finished layout by mode and corner, and the router's
# rule check, for check-route. Each corner is extracted with the kit's
# rules, capacitance scaled by RC_slow or RC_fast as sign-off scales it.
ROUTE_REPORTS  := $(BUILD)/route_check
LIBS_slow      := $(STDCELL_SLOW) $(SRAM_SLOW)
LIBS_fast      := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                  $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
SDC_func       := constraints/evp_func.sdc constraints/evp_func_case.sdc
SDC_shift      := constraints/evp_shift.sdc
RC_slow        := 1.12
RC_fast        := 0.88
ROUTE_TIMING   := $(foreach mode,func shift,$(foreach corner,slow fast,$(ROUTE_REPORTS)/$(mode)_$(corner).txt))

$(ROUTE_REPORTS)/rc_%.rules: scripts/scale_rc.py
	@mkdir -p $(ROUTE_REPORTS)
	python3 scripts/scale_rc.py $(PLATFORM_DIR)/rcx_patterns.rules $@ $(RC_$*)

# $(1) report folder, $(2) finished layout
define layout_checks
$(1)/%.txt: $(2) scripts/layout_timing.tcl flow/wire_rc.tcl $$(SDC_func) $$(SDC_shift) $$(SIGNOFF_SDC) \
            $$(ROUTE_REPORTS)/rc_slow.rules $$(ROUTE_REPORTS)/rc_fast.rules
	@mkdir -p $(1)
	LIBS="$$(LIBS_$$(lastword $$(subst _, ,$$*)))" SDC="$$(SDC_$$(firstword $$(subst _, ,$$*)))" \
	MODE=$$(firstword $$(subst _, ,$$*)) CORNER=$$(lastword $$(subst _, ,$$*)) \
	DB=$(2) RC_RULES=$$(ROUTE_REPORTS)/rc_$$(lastword $$(subst _, ,$$*)).rules REPORT=$$@ \
	$$(LAYOUT_RUN) scripts/layout_timing.tcl > $(1)/$$*.log 2>&1 || { rm -f $$@; tail -20 $(1)/$$*.log; exit 1; }

$(1)/drc.txt: $(2) scripts/route_drc.tcl
	@mkdir -p $(1)
	DB=$(2) MARKERS=$(1)/drc_markers.rpt REPORT=$$@ \
	$$(LAYOUT_RUN) scripts/route_drc.tcl > $(1)/drc.log 2>&1 || { rm -f $$@; tail -20 $(1)/drc.log; exit 1; }
endef

$(eval $(call layout_checks,$(ROUTE_REPORTS),$(FINAL_DB)))

# Timing ECO on the finished layout, as the flow variant eco: two rounds of
# repair against the wires extracted at both corners, each legalized and
# routed again, then fill (flow/eco.tcl), the flow's final report and the
# GDS merge.
ECO_DIR        := $(BUILD)/eco
ECO_REPORTS    := $(ECO_DIR)/route_check
ECO_RESULTS    := $(ORFS_WORK)/results/ihp-sg13g2/evp/eco
ECO_DB         := $(ECO_RESULTS)/6_final.odb
ECO_NETLIST    := $(ECO_RESULTS)/6_final.v
ECO_GDS        := $(BUILD)/evp_eco.gds
ECO_DEF        := $(BUILD)/evp_eco.def
ECO_TIMING     := $(foreach mode,func shift,$(foreach corner,slow fast,$(ECO_REPORTS)/$(mode)_$(corner).txt))

$(ECO_RESULTS)/6_1_fill.odb: $(FINAL_DB) flow/eco.tcl flow/wire_rc.tcl tools/eco_settings.tcl constraints/evp_func.sdc $(SIGNOFF_SDC) \
                              $(ROUTE_REPORTS)/rc_slow.rules $(ROUTE_REPORTS)/rc_fast.rules
	@mkdir -p $(ECO_DIR)
	rm -f $@
	ECO_DB=$(FINAL_DB) ECO_REPORT=$(abspath $(ECO_DIR))/eco.txt ECO_TOOL_TCL=$(CURDIR)/tools/eco_settings.tcl \
	ECO_RULES_SLOW=$(abspath $(ROUTE_REPORTS))/rc_slow.rules ECO_RULES_FAST=$(abspath $(ROUTE_REPORTS))/rc_fast.rules \
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	    > $(ECO_DIR)/eco.log 2>&1 || { tail -20 $(ECO_DIR)/eco.log; exit 1; }
	cat $(ECO_DIR)/eco.txt

$(ECO_DB): $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=eco do-6_report

$(ECO_NETLIST): $(ECO_DB)
	@test -f $@

$(ECO_GDS): $(ECO_DB)
	$(ORFS) FLOW_VARIANT=eco do-gds
	cp $(ECO_RESULTS)/6_final.gds $@

$(ECO_DEF): $(ECO_DB)
	echo 'read_db $(ECO_DB); write_def $(ECO_DEF)' > $(ECO_DIR)/export.tcl
	$(LAYOUT_RUN) $(ECO_DIR)/export.tcl > $(ECO_DIR)/export.log 2>&1 || { tail $(ECO_DIR)/export.log; exit 1; }

$(eval $(call layout_checks,$(ECO_REPORTS),$(ECO_DB)))

# Mapping of a metal-only ECO's patch onto the spare kinds. The patch script
# runs it with the patch module, the Liberty file and the kinds in its
# environment (tools/eco_map.tcl).
ECO_MAP        = $(SYNTHESIS) $(CURDIR)/tools/eco_map.tcl

# floorplan and scan targets on the placed design
CHECK_FLOOR = FLOW_DIR=flow LEFS="$(TECH_LEF) $(STDCELL_LEF) $(SRAM_LEFS)" $(LAYOUT_RUN) scripts/check_floorplan.tcl
CHECK_DESIGN = LEFS="$(TECH_LEF) $(STDCELL_LEF) $(SRAM_LEFS)" LIBS="$(STDCELL_SLOW) $(SRAM_SLOW)" \
               $(LAYOUT_RUN) scripts/check_design.tcl

# Equivalence of a netlist with the RTL in functional mode: scan_en held at
# 0 and the scan outputs taken off both sides, since the RTL ties them low
# and the layout's chains drive them.
# $(1) folder, $(2) netlist
define equivalence
$(1)/result.txt: $(2)
	rm -rf $(1) && mkdir -p $(1)/in
	$$(SYNTHESIS) ref --top evp $$(foreach l,$$(STDCELL_SLOW) $$(SRAM_SLOW),--lib $$(l)) --remove-port scan_out \
	    --findings $(1)/in/findings.txt -o $(1)/in/ref.v $$(RTL_FILES) > $(1)/ref.log 2>&1
	python3 scripts/drop_ports.py $(2) $(1)/in/net.v scan_out
	cp -r $$(SYNTH_DIR)/stages $(1)/in/stages
	sed -e 's|@LIBS@|$$(STDCELL_SLOW), $$(SRAM_SLOW)|' tools/eqcheck.yaml | sed -e 's|\.lib |.lib, |g' -e 's|@THREADS@|$$(THREADS)|' > $(1)/job.yaml
	cd $(1) && $$(EQUIVALENCE) --config job.yaml > eqcheck.log 2>&1; echo "exit $$$$?" > result.txt
	tail -5 $(1)/eqcheck.log; cat $$@; grep -qx "exit 0" $$@
endef

EQ_DIR       := $(BUILD)/eqcheck
EQ_FINAL_DIR := $(BUILD)/eqcheck_final
EQ_ECO_DIR   := $(BUILD)/eqcheck_eco
$(eval $(call equivalence,$(EQ_DIR),$(NETLIST)))
$(eval $(call equivalence,$(EQ_FINAL_DIR),$(FINAL_NETLIST)))
$(eval $(call equivalence,$(EQ_ECO_DIR),$(ECO_NETLIST)))

# The four tools must be installed; the project cannot install them itself.
.PHONY: installed-tools
installed-tools:
	@missing=0; \
	for tool in gatesyn laypnr poppy eqcheck; do \
	    command -v $$tool >/dev/null 2>&1 || { echo "required tool not found: $$tool"; missing=1; }; \
	done; \
	test $$missing -eq 0

# Hand-off views of the finished layout, all rebuilt by each call: GDS,
# netlist, LEF abstract, the SDC of each mode, and SPEF and Liberty at each
# corner, from the layout after the timing ECO.
VIEWS_DB       ?= $(ECO_DB)
VIEWS_DEF      ?= $(ECO_DEF)
VIEWS_GDS      ?= $(ECO_GDS)
VIEWS_DIR      ?= $(BUILD)/views
VIEWS_WORK     ?= $(BUILD)/views_work
VIEW_CORNERS   := slow typ fast
LIBS_typ       := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                  $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
RULES_slow      = $(VIEWS_WORK)/rc_slow.rules
RULES_typ       = $(PLATFORM_DIR)/rcx_patterns.rules
RULES_fast      = $(VIEWS_WORK)/rc_fast.rules
VIEW_SPEFS      = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/evp_$(corner).spef)
VIEW_LIBERTY    = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/evp_$(corner).lib)
VIEW_FILES      = $(VIEWS_DIR)/evp.gds $(VIEWS_DIR)/evp.v $(VIEWS_DIR)/evp.lef $(VIEW_SPEFS) $(VIEW_LIBERTY) \
                  $(VIEWS_DIR)/evp_func.sdc $(VIEWS_DIR)/evp_shift.sdc

views: $(VIEWS_DB) $(VIEWS_DEF) $(VIEWS_GDS)
	rm -rf $(VIEWS_DIR) $(VIEWS_WORK)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(VIEW_FILES)
	python3 scripts/check_views.py $(VIEWS_DIR)/evp.lef $(VIEWS_DIR)/evp.v $(VIEWS_DEF) $(VIEW_LIBERTY)

$(VIEWS_DIR)/evp.gds:
	@mkdir -p $(VIEWS_DIR)
	cp $(VIEWS_GDS) $@

$(VIEWS_WORK)/rc_%.rules: scripts/scale_rc.py
	@mkdir -p $(VIEWS_WORK)
	python3 scripts/scale_rc.py $(PLATFORM_DIR)/rcx_patterns.rules $@ $(RC_$*)

# abstract, netlist, and the wires extracted at each corner
$(VIEWS_DIR)/evp.lef $(VIEWS_DIR)/evp.v $(VIEW_SPEFS) &: scripts/write_views.tcl $(RULES_slow) $(RULES_fast)
	@mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	DB=$(VIEWS_DB) LEF=$(VIEWS_DIR)/evp.lef RAW_LEF=$(VIEWS_WORK)/evp_raw.lef NETLIST=$(VIEWS_DIR)/evp.v SPEF_DIR=$(VIEWS_DIR) \
	RC_RULES="$(foreach corner,$(VIEW_CORNERS),$(corner) $(RULES_$(corner)))" \
	$(LAYOUT_RUN) scripts/write_views.tcl > $(VIEWS_WORK)/write_views.log 2>&1 || { tail -20 $(VIEWS_WORK)/write_views.log; exit 1; }

# Constraints of each mode as timed at the slow corner. The timing models
# read the functional ones without sign-off's tie on scan_en, so that the
# scan ports keep their arcs.
SDC_model      := constraints/evp_func.sdc

VIEW_SDC = LIBS="$(LIBS_slow)" DB=$(VIEWS_DB) SPEF=$(VIEWS_DIR)/evp_slow.spef SDC="$(SDC_$*)" SDC_OUT=$@ \
           $(LAYOUT_RUN) scripts/views_sdc.tcl > $(VIEWS_WORK)/sdc_$*.log 2>&1 || { rm -f $@; tail -20 $(VIEWS_WORK)/sdc_$*.log; exit 1; }

$(VIEWS_DIR)/evp_%.sdc: $(VIEWS_DIR)/evp_slow.spef scripts/views_sdc.tcl
	$(VIEW_SDC)

$(VIEWS_WORK)/evp_%.sdc: $(VIEWS_DIR)/evp_slow.spef scripts/views_sdc.tcl
	$(VIEW_SDC)

# Each corner's model is written in a session of its own. With both corners
# loaded, the fast model took the slow corner's minimum period (6.17 ns for
# 2.57 ns).
$(VIEWS_DIR)/evp_%.lib: $(VIEWS_DIR)/evp_%.spef $(VIEWS_WORK)/evp_model.sdc scripts/write_liberty.tcl
	LIBS="$(LIBS_$*)" DB=$(VIEWS_DB) SPEF=$(VIEWS_DIR)/evp_$*.spef SDC=$(VIEWS_WORK)/evp_model.sdc \
	MODEL_SDC=$(VIEWS_WORK)/model_$*.sdc CORNER=$* LIBERTY=$@ \
	$(LAYOUT_RUN) scripts/write_liberty.tcl > $(VIEWS_WORK)/liberty_$*.log 2>&1 || { rm -f $@; tail -20 $(VIEWS_WORK)/liberty_$*.log; exit 1; }

# Metal-only ECO on the finished layout: the changed nets of a patched DEF
# routed around the held wiring of all others, spliced back and checked,
# then the flow's final report and GDS merge as the flow variant metal.
METAL_DIR      ?= $(BUILD)/metal
METAL_VARIANT  ?= metal
METAL_PATCHED  := $(METAL_DIR)/patched.def
METAL_NETS     := $(METAL_DIR)/changed_nets.txt
METAL_SPLICED  := $(METAL_DIR)/spliced.def
METAL_RESULTS  := $(ORFS_WORK)/results/ihp-sg13g2/evp/$(METAL_VARIANT)
METAL_DB       := $(METAL_RESULTS)/6_final.odb
METAL_NETLIST  := $(METAL_RESULTS)/6_final.v
METAL_GDS      := $(METAL_DIR)/evp_metal.gds
METAL_DEF      := $(METAL_DIR)/evp_metal.def
METAL_REPORTS  := $(METAL_DIR)/route_check
METAL_LEFS      = $(TECH_LEF) $(STDCELL_LEF) $(SRAM_LEFS)

# the patched database as DEF, and the nets whose pins the patch changed
$(METAL_PATCHED): $(METAL_DIR)/patch/patched.odb
	echo 'read_db $(METAL_DIR)/patch/patched.odb; write_def $@' > $(METAL_DIR)/export_patched.tcl
	$(LAYOUT_RUN) $(METAL_DIR)/export_patched.tcl > $(METAL_DIR)/export_patched.log 2>&1 || { tail $(METAL_DIR)/export_patched.log; exit 1; }

$(METAL_NETS): $(METAL_DIR)/patch/patched.odb
	cp $(METAL_DIR)/patch/nets.txt $@

# Spares whose pins the released wiring shuts in, one name a line, for the
# patch to leave aside
$(METAL_DIR)/shut_spares.txt: $(ECO_DEF) flow/spare_access.tcl flow/metal_route.tcl flow/fastroute.tcl flow/global_route_pre.tcl
	@mkdir -p $(METAL_DIR)/access
	LEFS="$(METAL_LEFS)" DEF=$(ECO_DEF) CHANGED_NETS=$(METAL_DIR)/access/tie_nets.txt FLOW_DIR=flow \
	SCRATCH_DEF=$(METAL_DIR)/access/scratch.def MARKERS=$(METAL_DIR)/access/markers.rpt REPORT=$@.part \
	$(LAYOUT_RUN) flow/spare_access.tcl > $(METAL_DIR)/access/spare_access.log 2>&1 \
	    || { rm -f $@.part; tail -20 $(METAL_DIR)/access/spare_access.log; exit 1; }
	grep "^spare_access: .* spares have a pin" $(METAL_DIR)/access/spare_access.log
	mv $@.part $@

# The router cures antennas by metal alone, so that no cell is added.
$(METAL_SPLICED): $(METAL_PATCHED) $(METAL_NETS) flow/metal_route.tcl flow/fastroute.tcl flow/global_route_pre.tcl \
                  scripts/def_splice.py scripts/def_held_check.py
	LEFS="$(METAL_LEFS)" DEF=$(METAL_PATCHED) CHANGED_NETS=$(METAL_NETS) FLOW_DIR=flow ROUTE_ARGS=-bridge_antennas \
	SCRATCH_DEF=$(METAL_DIR)/scratch.def MARKERS=$(METAL_DIR)/route_markers.rpt REPORT=$(METAL_DIR)/metal_route.txt \
	$(LAYOUT_RUN) flow/metal_route.tcl > $(METAL_DIR)/metal_route.log 2>&1 || { tail -20 $(METAL_DIR)/metal_route.log; exit 1; }
	cat $(METAL_DIR)/metal_route.txt
	python3 scripts/def_splice.py $(METAL_PATCHED) $(METAL_DIR)/scratch.def $(METAL_NETS) $@.new
	python3 scripts/def_held_check.py $(METAL_PATCHED) $@.new $(METAL_NETS) || { rm -f $@.new; exit 1; }
	mv $@.new $@

$(METAL_RESULTS)/6_1_fill.odb: $(METAL_SPLICED) flow/metal_db.tcl
	@mkdir -p $(METAL_RESULTS)
	cp $(ECO_RESULTS)/6_1_fill.sdc $(METAL_RESULTS)/6_1_fill.sdc
	LEFS="$(METAL_LEFS)" DEF=$(METAL_SPLICED) DB=$@ \
	$(LAYOUT_RUN) flow/metal_db.tcl > $(METAL_DIR)/metal_db.log 2>&1 || { tail $(METAL_DIR)/metal_db.log; exit 1; }

$(METAL_DB): $(METAL_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=$(METAL_VARIANT) do-6_report

$(METAL_NETLIST): $(METAL_DB)
	@test -f $@

$(METAL_GDS): $(METAL_DB)
	$(ORFS) FLOW_VARIANT=$(METAL_VARIANT) do-gds
	cp $(METAL_RESULTS)/6_final.gds $@

$(METAL_DEF): $(METAL_DB)
	echo 'read_db $(METAL_DB); write_def $(METAL_DEF)' > $(METAL_DIR)/export.tcl
	$(LAYOUT_RUN) $(METAL_DIR)/export.tcl > $(METAL_DIR)/export.log 2>&1 || { tail $(METAL_DIR)/export.log; exit 1; }

$(eval $(call layout_checks,$(METAL_REPORTS),$(METAL_DB)))
