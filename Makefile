# Forecastle-EVP

BUILD   ?= build/flow
THREADS ?= 8
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

.PHONY: all synth floorplan place timing cts route finish gds def check-floor check-design check-route \
        check-floor-fails check-design-fails check-route-fails gating gating-fails bands early equivalence equivalence-final \
        image model-check counter-proof counter-proof-fails function scan scan-fails reset-state reset-state-fails power power-cts power-groups power-fails \
        eco check-eco equivalence-eco image-final signoff-power-fails feeds gating-final clock-report clock-report-fails views views-fails \
        area-breakdown area-breakdown-fails review-bench review-bench-fails mbist-bench mbist-bench-fails regs-bench regs-bench-fails metal-check-fails eco-patch equivalence-patch metal-eco \
        check-metal metal-signoff metal-power-ratios outline-start outline-start-fails netlist-bench ci signoff FORCE
all: place timing check-floor check-design

stamp = $(BUILD)/stamps/$(1)

# A failed equivalence run keeps its result file, which make then finds up
# to date, so each target reads the exit status again.
EQ_PASSED = grep -qx "exit 0"
include tools/flow.mk
include tools/checks.mk

# Each stage restarts when the content of its inputs changes, not their dates.
# The constraints source sign-off's port-budget helper, so its content is
# an input of every stage that reads them.
FLOORPLAN_FILES = flow/config.mk flow/wire_rc.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/ties.tcl flow/outline.tcl flow/start_area.tcl flow/geometry.tcl \
                  flow/pins.tcl flow/macros.tcl flow/bands.tcl flow/rows.tcl flow/pdn.tcl flow/tracks.tcl flow/fastroute.tcl \
                  constraints/evp_func.sdc
PLACE_FILES     = flow/config.mk flow/global_place_post.tcl flow/scan_stitch.tcl
CTS_FILES       = flow/cts.mk flow/cts_pre.tcl flow/cts_post.tcl flow/spares.tcl scripts/memory_clocks.tcl constraints/evp_func.sdc
ROUTE_FILES     = flow/route.mk flow/global_route_pre.tcl flow/global_route_post.tcl

$(call stamp,synth): FORCE
	@scripts/stamp.sh $@ "$(SYNTH_VERSION) $(SYNTH_UNITS) $(SYNTH_DONT_USE) $(SYNTH_OPTIONS)" $(RTL_FILES) tools/synth.tcl constraints/evp_func.sdc \
	    $(SIGNOFF_SDC)
$(call stamp,floorplan): FORCE
	@scripts/stamp.sh $@ "$(LAYOUT_VERSION) $(THREADS)" $(FLOORPLAN_FILES) $(SIGNOFF_SDC)
$(call stamp,place): FORCE
	@scripts/stamp.sh $@ "$(LAYOUT_VERSION) $(THREADS)" $(PLACE_FILES)
$(call stamp,cts): FORCE
	@scripts/stamp.sh $@ '$(LAYOUT_VERSION) $(THREADS) $(CTS_ARGS)' $(CTS_FILES) $(SIGNOFF_SDC)
$(call stamp,route): FORCE
	@scripts/stamp.sh $@ "$(LAYOUT_VERSION) $(THREADS)" $(ROUTE_FILES)

synth: $(NETLIST)
floorplan: $(FLOORPLAN_DB)
place: $(PLACED_DEF)
timing: $(BUILD)/placed_timing.txt

# clock tree, routing with fill, then the finished layout, its GDS and DEF
cts: $(CTS_DB)
route: $(ROUTED_DB)
finish: $(FINAL_DB)
gds: $(FINAL_GDS)
def: $(FINAL_DEF)

# Router violations and slack of the finished layout; misses pass only as
# rows of signoff/pending.
check-route: $(ROUTE_TIMING) $(ROUTE_REPORTS)/drc.txt
	python3 scripts/check_route.py $(ROUTE_REPORTS) signoff/pending

check-route-fails:
	@mkdir -p $(BUILD)
	python3 scripts/check_route.py tests/cases/route_check tests/cases/route_check/pending \
	    > $(BUILD)/check_route_fails.log 2>&1; test $$? -eq 1
	grep -q "^FAIL route_drc .*3 router violations" $(BUILD)/check_route_fails.log
	grep -q "^FAIL route_unrouted .*2 signal nets" $(BUILD)/check_route_fails.log
	grep -q "^OPEN route_setup_func_slow" $(BUILD)/check_route_fails.log
	grep -q "^FAIL route_hold_func_fast" $(BUILD)/check_route_fails.log
	grep -q "^FAIL shift_fast.txt: no hold_wns" $(BUILD)/check_route_fails.log
	grep -q "^FAIL shift_slow.txt: missing" $(BUILD)/check_route_fails.log
	@echo "check_route failed on the bad reports, as expected"

# timing ECO on the finished layout, and the same router and slack checks on its result
eco: $(ECO_DEF) $(ECO_GDS)

check-eco: $(ECO_TIMING) $(ECO_REPORTS)/drc.txt
	python3 scripts/check_route.py $(ECO_REPORTS) signoff/pending

equivalence-eco: $(EQ_ECO_DIR)/result.txt
	$(EQ_PASSED) $<

# Metal-only ECO on the released layout: the changed RTL is a patch
# (METAL_PATCH, for patch -p1 at the repository's root) applied to a copy of
# the sources, synthesized with the release's settings, compared with the
# layout endpoint by endpoint, and mapped onto free spare cells. The
# released database is this checkout's own build at THREADS=8, held to the
# checksum of its DEF in eco/release.sha256. Every target of the stage
# needs METAL_PATCH, and its stamp rebuilds the stage when the patch's name
# or content changes. There is no default, since the fix of each release
# goes into the next one's RTL.
METAL_PATCH      ?=
METAL_SRC        := $(METAL_DIR)/src
METAL_DESIGN     := $(METAL_DIR)/design.json
DESIGN_RTL       := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
METAL_RTL        := $(addprefix $(METAL_SRC)/,$(DESIGN_RTL))
METAL_SYNTH      := $(METAL_DIR)/synth/evp.v

$(METAL_DIR)/released.txt: $(ECO_DEF) eco/release.sha256
	@mkdir -p $(METAL_DIR)
	sed -e 's|  |  $(BUILD)/|' eco/release.sha256 | sha256sum --check --strict > $@.part 2>&1 \
	    || { cat $@.part; echo "the finished layout is not the release's: build the release's commit with THREADS=8"; \
	         rm -f $@.part; exit 1; }
	mv $@.part $@

$(METAL_DIR)/stamps/patch: FORCE
	@test -n "$(METAL_PATCH)" || { echo "METAL_PATCH names no patch: give it as METAL_PATCH=eco/NAME.patch"; exit 1; }
	@scripts/stamp.sh $@ "$(METAL_PATCH)" $(METAL_PATCH)

# A patch that the RTL already holds is refused, not reversed.
$(METAL_DESIGN): $(METAL_DIR)/stamps/patch design.json scripts/metal_design.py $(RTL_FILES)
	rm -rf $(METAL_SRC) && mkdir -p $(METAL_SRC)
	cp -r rtl tb tests $(METAL_SRC)/
	patch -p1 --forward --no-backup-if-mismatch -d $(METAL_SRC) < $(METAL_PATCH)
	python3 scripts/metal_design.py design.json $(METAL_SRC) $@

$(METAL_SYNTH): $(METAL_DESIGN)
	$(MAKE) --no-print-directory BUILD=$(METAL_DIR) RTL_FILES="$(METAL_RTL)" $@

# Functional patch: the endpoints of the released layout that differ from
# the changed RTL's netlist, rebuilt from the layout's own nets on its free
# spare cells. Functional mode holds scan_en as sign-off does and
# test_mode as the constraints do.
ECO_PATCH_DIR    ?= $(METAL_DIR)/patch
ECO_PATCH_LAYOUT ?= $(ECO_NETLIST)
ECO_PATCH_DEF    ?= $(ECO_DEF)
ECO_PATCH_DB     ?= $(ECO_DB)
ECO_NEW_NETLIST  ?= $(METAL_SYNTH)
ECO_HOLDS        := scan_en=0 test_mode=0
TCLLIBPATH       ?= $(shell echo 'puts $$auto_path' | tclsh)

$(ECO_PATCH_DIR)/patch.json $(ECO_PATCH_DIR)/patched.v &: $(ECO_PATCH_LAYOUT) $(ECO_NEW_NETLIST) $(ECO_PATCH_DEF) \
                                                        $(METAL_DIR)/released.txt $(METAL_DIR)/shut_spares.txt \
                                                        scripts/eco_patch.py tools/eco_map.tcl
	@mkdir -p $(ECO_PATCH_DIR)
	python3 scripts/eco_patch.py --layout $(ECO_PATCH_LAYOUT) --new $(ECO_NEW_NETLIST) --def $(ECO_PATCH_DEF) \
	    --exclude-spares $(METAL_DIR)/shut_spares.txt \
	    $(foreach lib,$(STDCELL_SLOW) $(SRAM_SLOW),--liberty $(lib)) $(foreach lef,$(STDCELL_LEF) $(SRAM_LEFS),--lef $(lef)) \
	    $(foreach hold,$(ECO_HOLDS),--hold $(hold)) --ignore-output 'scan_out*' --map-command "$(ECO_MAP)" \
	    --out-dir $(ECO_PATCH_DIR) > $(ECO_PATCH_DIR)/eco_patch.log 2>&1 || { tail -5 $(ECO_PATCH_DIR)/eco_patch.log; exit 1; }
	head -22 $(ECO_PATCH_DIR)/report.txt

# the patch on a copy of the routed database, with the wires of the nets
# whose pins changed removed, for the router
$(ECO_PATCH_DIR)/patched.odb: $(ECO_PATCH_DIR)/patch.json $(ECO_PATCH_DB) flow/eco_metal_apply.tcl
	ECO_DB=$(ECO_PATCH_DB) ECO_PATCH=$(ECO_PATCH_DIR)/patch.json ECO_NETS=$(ECO_PATCH_DIR)/nets.txt ECO_PATCHED_DB=$@ \
	ECO_ALLOW_NEW_CELLS=$(ECO_ALLOW_NEW_CELLS) \
	TCLLIBPATH="$(TCLLIBPATH)" $(LAYOUT_RUN) flow/eco_metal_apply.tcl > $(ECO_PATCH_DIR)/apply.log 2>&1 \
	    || { rm -f $@; tail -5 $(ECO_PATCH_DIR)/apply.log; exit 1; }
	grep "^eco_metal_apply:" $(ECO_PATCH_DIR)/apply.log

eco-patch: $(ECO_PATCH_DIR)/patched.odb

# the patched netlist against the changed RTL
EQ_PATCH_DIR := $(BUILD)/equivalence_patch
$(eval $(call equivalence,$(EQ_PATCH_DIR),$(ECO_PATCH_DIR)/patched.v))
# The changed RTL goes to this run alone: given to the whole target, it
# would reach the release's own synthesis through the prerequisites. The
# run then takes the patched netlist as old, so a result older than it is
# removed first, or the result of an earlier patch would stand.
equivalence-patch: $(ECO_PATCH_DIR)/patched.v
	if [ $(EQ_PATCH_DIR)/result.txt -ot $< ]; then rm -f $(EQ_PATCH_DIR)/result.txt; fi
	$(MAKE) --no-print-directory -o $(ECO_PATCH_DIR)/patched.v RTL_FILES="$(METAL_RTL)" $(EQ_PATCH_DIR)/result.txt
	$(EQ_PASSED) $(EQ_PATCH_DIR)/result.txt

# The stage: patch, routing of the changed nets alone, final report, GDS
# and DEF, then the router's check and the slack of both modes at both
# corners on the result. Sign-off's configuration of the change is
# signoff/evp_metal.toml.
METAL_TIMING := $(foreach mode,func shift,$(foreach corner,slow fast,$(METAL_REPORTS)/$(mode)_$(corner).txt))

metal-eco: $(METAL_DEF) $(METAL_GDS)

check-metal: $(METAL_TIMING) $(METAL_REPORTS)/drc.txt
	python3 scripts/check_route.py $(METAL_REPORTS) signoff/pending

# The stage on two bad inputs made from the good patch: a new buffer that
# is no spare (the apply refuses it unless ECO_ALLOW_NEW_CELLS=1, which
# this target sets so that the layout can be judged), and a spare wired
# wrongly. Each gets a folder and a flow variant of its own, and a copy of
# the sign-off configuration that names its DEF and GDS.
ECO_ALLOW_NEW_CELLS ?=

metal-bad-%: $(ECO_PATCH_DIR)/patch.json scripts/metal_bad_patch.py
	rm -rf $(BUILD)/metal_$* && mkdir -p $(BUILD)/metal_$*/patch
	python3 scripts/metal_bad_patch.py $* $(ECO_PATCH_DIR)/patch.json $(BUILD)/metal_$*/patch/patch.json
	cp $(METAL_DIR)/shut_spares.txt $(METAL_DIR)/released.txt $(BUILD)/metal_$*/
	$(MAKE) --no-print-directory METAL_DIR=$(BUILD)/metal_$* METAL_VARIANT=metal_$* ECO_PATCH_DIR=$(BUILD)/metal_$*/patch \
	    ECO_ALLOW_NEW_CELLS=$(if $(filter new_cell,$*),1) -o $(BUILD)/metal_$*/patch/patch.json \
	    $(BUILD)/metal_$*/evp_metal.def $(BUILD)/metal_$*/evp_metal.gds
	sed -e 's#build/flow/metal/evp_metal#$(BUILD)/metal_$*/evp_metal#' signoff/evp_metal.toml > $(BUILD)/evp_metal_$*.toml
	grep -q '"$(BUILD)/metal_$*/evp_metal.def"' $(BUILD)/evp_metal_$*.toml

# The whole sign-off of the change, then the project's own checks on it:
# routed timing and router DRC, the floorplan, the gated share and scan
# shift on its netlist, the four-state reset of the changed RTL, power at
# three loads and the hand-off views.
metal-signoff: metal-eco
	signoff run signoff/evp_metal.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff-metal
	$(MAKE) --no-print-directory check-metal check-floor metal-power-ratios
	python3 scripts/gated_share.py $(METAL_NETLIST)
	$(MAKE) --no-print-directory reset-state RTL_FILES="$(METAL_RTL)"
	$(MAKE) --no-print-directory scan SCAN_NETLIST=$(METAL_NETLIST)
	$(MAKE) --no-print-directory views VIEWS_DB=$(METAL_DB) VIEWS_DEF=$(METAL_DEF) VIEWS_GDS=$(METAL_GDS) \
	    VIEWS_DIR=$(METAL_DIR)/views VIEWS_WORK=$(METAL_DIR)/views_work

$(BUILD)/evp_metal_power_%.toml: signoff/evp_metal.toml
	@mkdir -p $(BUILD)
	sed -e 's/^workload = "test=workload"/workload = "test=$*"/' signoff/evp_metal.toml > $@
	grep -q '^workload = "test=$*"' $@

metal-power-%: $(BUILD)/evp_metal_power_%.toml metal-eco
	signoff run $(BUILD)/evp_metal_power_$*.toml --only power -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff-metal-power-$*

metal-power-ratios: metal-power-idle metal-power-partial
	python3 scripts/signoff_power_ratios.py $(BUILD)/signoff-metal/report.json $(BUILD)/signoff-metal-power-idle/report.json \
	    $(BUILD)/signoff-metal-power-partial/report.json signoff/pending
	python3 scripts/signoff_power_units.py $(METAL_DIR)/synth/units.tsv $(BUILD)/signoff-metal \
	    $(BUILD)/signoff-metal-power-idle $(BUILD)/signoff-metal-power-partial

check-floor: $(PLACED_DEF) $(CTS_DEF)
	DEF=$(PLACED_DEF) SPARES_DEF=$(CTS_DEF) START=$(ORFS_REPORTS)/start.txt $(CHECK_FLOOR)

check-design: $(PLACED_DEF)
	DEF=$(PLACED_DEF) SDC=constraints/evp_func.sdc $(CHECK_DESIGN)
	DEF=$(PLACED_DEF) SDC=constraints/evp_shift.sdc $(CHECK_DESIGN)

# Each check must fail on its bad input, and for the planted fault.
check-floor-fails:
	DEF=tests/cases/floorplan_misplaced.def START=tests/cases/floorplan_start.txt $(CHECK_FLOOR) > $(BUILD)/check_floor_fails.log 2>&1; test $$? -eq 1
	grep -q "^FAIL macro orientation .*R0 R0 R0 MX" $(BUILD)/check_floor_fails.log
	grep -q "^FAIL pin sides .*adc_data.767. on north" $(BUILD)/check_floor_fails.log
	grep -q "^FAIL start utilization .*63.00 %" $(BUILD)/check_floor_fails.log
	grep -q "^FAIL spares .* 0 cells, 0 um2" $(BUILD)/check_floor_fails.log
	grep -q "^FAIL spare reach" $(BUILD)/check_floor_fails.log
	@echo "check-floor failed on the bad floorplan, as expected"

check-design-fails: $(PLACED_DEF)
	DEF=$(PLACED_DEF) SDC="constraints/evp_func.sdc tests/cases/constraint_missing.sdc" $(CHECK_DESIGN) \
	    > $(BUILD)/check_design_fails.log 2>&1; test $$? -eq 1
	grep -q "^FAIL constraint objects .*adc_valid" $(BUILD)/check_design_fails.log
	@echo "check-design failed on the missing constraint object, as expected"

gating-fails:
	python3 scripts/gated_share.py tests/cases/ungated.v > $(BUILD)/gating_fails.log 2>&1; test $$? -eq 1
	grep -q "gated_share: FAIL" $(BUILD)/gating_fails.log
	@echo "gated_share failed on the ungated netlist, as expected"

bands: $(PLACED_DEF)
	LEFS="$(TECH_LEF) $(STDCELL_LEF) $(SRAM_LEFS)" DEF=$(PLACED_DEF) BANDS=$(ORFS_REPORTS)/bands.txt \
	$(LAYOUT_RUN) scripts/band_utilization.tcl 2>&1 | tee $(BUILD)/band_utilization.log | grep -A20 "^band "

gating: $(PLACED_NETLIST)
	python3 scripts/gated_share.py $(PLACED_NETLIST)

early: $(PLACED_DEF)
	signoff run signoff/evp.toml --early $(PLACED_DEF) --out $(BUILD)/early

equivalence: $(EQ_DIR)/result.txt
	$(EQ_PASSED) $<

equivalence-final: $(EQ_FINAL_DIR)/result.txt
	$(EQ_PASSED) $<

image: $(PLACED_DEF)
	LEFS="$(TECH_LEF) $(STDCELL_LEF) $(SRAM_LEFS)" DEF=$(PLACED_DEF) IMAGE=$(BUILD)/evp_placed.png \
	QT_QPA_PLATFORM=offscreen openroad -gui -exit -threads $(THREADS) -no_init scripts/layout_image.tcl

# picture of the finished layout for the README (runs/evp_layout.png)
image-final: $(ECO_DEF)
	LEFS="$(TECH_LEF) $(STDCELL_LEF) $(SRAM_LEFS)" DEF=$(ECO_DEF) IMAGE=$(BUILD)/evp_layout.png \
	QT_QPA_PLATFORM=offscreen openroad -gui -exit -threads $(THREADS) -no_init scripts/layout_image.tcl

# scan shift through every chain of the placed netlist
scan: $(SCAN_NETLIST)
	$(SCAN_SHIFT) $(SCAN_NETLIST) +flops=$$($(SCAN_FLOPS) $(SCAN_NETLIST)) > $(BUILD)/scan_shift.log 2>&1 \
	    || { tail -20 $(BUILD)/scan_shift.log; exit 1; }
	grep "^chain" $(BUILD)/scan_shift.log
	grep -q "^SCAN PASS" $(BUILD)/scan_shift.log

# outputs known after reset, RTL in four states
reset-state:
	@mkdir -p $(BUILD)
	$(RESET_STATE) $(RTL_FILES) > $(BUILD)/reset_state.log 2>&1 || { tail -20 $(BUILD)/reset_state.log; exit 1; }
	grep -q "^RESET STATE PASS" $(BUILD)/reset_state.log

# standard-cell power at idle and partial load against full load
power: $(POWER_REPORTS)
	python3 scripts/power_units.py $(POWER_DIR) $(SYNTH_DIR)/units.tsv
	python3 scripts/power_ratios.py $(POWER_DIR) signoff/pending

# power of each load by net group, with toggle rates (partial.groups, ...)
power-groups: $(POWER_REPORTS)
	for load in $(POWER_LOADS); do \
	    python3 scripts/power_groups.py $(POWER_NETLIST) $(POWER_DIR)/$$load.cells $(POWER_DIR)/$$load.saif 60 \
	        > $(POWER_DIR)/$$load.groups || exit 1; \
	done
	head -25 $(POWER_DIR)/partial.groups

power-cts: $(CTS_NETLIST) $(CTS_DEF)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) power \
	    POWER_NETLIST=$(CTS_NETLIST) POWER_DEF=$(CTS_DEF) POWER_DIR=$(BUILD)/power_cts

# each must fail on its bad input
scan-fails: $(SCAN_NETLIST)
	python3 scripts/scan_cut.py $(SCAN_NETLIST) $(BUILD)/scan_cut.v
	$(SCAN_SHIFT) $(BUILD)/scan_cut.v +flops=$$($(SCAN_FLOPS) $(SCAN_NETLIST)) > $(BUILD)/scan_cut.log 2>&1; test $$? -eq 1
	grep -q "^SCAN MISS: chain [0-7]: the walking one did not arrive" $(BUILD)/scan_cut.log
	@echo "the scan shift failed on the cut chain, as expected"

reset-state-fails:
	@mkdir -p $(BUILD)/reset_state_bad
	sed -e '/^ *rresp *<= *RESP_OKAY;/d' rtl/evp_regs.sv > $(BUILD)/reset_state_bad/evp_regs.sv
	! cmp -s rtl/evp_regs.sv $(BUILD)/reset_state_bad/evp_regs.sv
	$(RESET_STATE) $(subst rtl/evp_regs.sv,$(BUILD)/reset_state_bad/evp_regs.sv,$(RTL_FILES)) \
	    > $(BUILD)/reset_state_fails.log 2>&1; test $$? -eq 1
	grep -q "^UNKNOWN .* s_axil_rresp" $(BUILD)/reset_state_fails.log
	@echo "the reset state check failed on the register port without the reset of rresp, as expected"

power-fails:
	@mkdir -p $(BUILD)
	python3 scripts/power_ratios.py tests/cases/power_ratios > $(BUILD)/power_fails.log 2>&1; test $$? -eq 1
	grep -q "^FAIL idle: 15.0 % of full load, over the limit of 12 %" $(BUILD)/power_fails.log
	grep -q "^FAIL .*partial.json: no group Clock" $(BUILD)/power_fails.log
	grep -q "^FAIL .*workload.annotation: 1 standard-cell pins without activity" $(BUILD)/power_fails.log
	python3 scripts/power_ratios.py tests/cases/power_ratios tests/cases/power_ratios/pending \
	    > $(BUILD)/power_fails_pending.log 2>&1; test $$? -eq 1
	grep -q "^OPEN idle: 15.0 %" $(BUILD)/power_fails_pending.log
	grep -q "^FAIL .*partial.json: no group Clock" $(BUILD)/power_fails_pending.log
	@echo "power_ratios failed on the bad reports, as expected"

# reference model's own test, and the committed cases against a fresh generation
model-check:
	python3 -m model.evp_model --self-test
	python3 -m model.cases --check
	python3 -m model.review_cases --check
	python3 -m model.mbist_cases --check

# The design review's cases A6 and A13 and the cases of blocks on claimed
# tubes, with the claims and the integral checked at every tube and every
# decision. A failing case passes only as a row review_NAME of
# signoff/pending, and such a row must cover a failing case.
REVIEW_CASES := rerun pending blocked tail tail_losers
REVIEW_DIR   := $(BUILD)/review

review-bench:
	@mkdir -p $(REVIEW_DIR)
	@failed=0; for case in $(REVIEW_CASES); do \
	    $(CLAIMS_BENCH) $(RTL_FILES) +test=$$case > $(REVIEW_DIR)/$$case.log 2>&1; status=$$?; \
	    listed=$$(grep -s "^review_$$case " signoff/pending); \
	    if [ $$status -eq 0 ] && grep -q "^BENCH PASS" $(REVIEW_DIR)/$$case.log; then \
	        if [ -n "$$listed" ]; then echo "FAIL $$case passes, but signoff/pending lists it"; failed=1; \
	        else echo "PASS $$case"; fi; \
	    else \
	        text="$$(grep -c '^MISS' $(REVIEW_DIR)/$$case.log) misses, $$(grep -c 'assertion failed' $(REVIEW_DIR)/$$case.log) failed assertions"; \
	        if [ -n "$$listed" ]; then echo "OPEN $$case: $$text (pending)"; \
	        else echo "FAIL $$case: $$text"; failed=1; fi; \
	    fi; \
	done; exit $$failed

# A copy of the slice in which a blocked claim starts the integral must trip
# the claim check, while the words stay right. A copy of the dispatch that
# leaves claimed tubes out of a block, and a copy of the slice that frees an
# owned tube at the end of its window although a block holds it, must each
# fail the case tail and a claim check. A case file with one expected word
# changed (the lowest energy bit) must fail the bench at that word.
review-bench-fails:
	@mkdir -p $(REVIEW_DIR)/bad/tests/cases/bench
	sed -e 's/^\( *assign start *= claim_valid &\) claim_own;/\1 (claim_own | claim_block);/' \
	    rtl/evp_slice.sv > $(REVIEW_DIR)/bad/evp_slice.sv
	test $$(diff rtl/evp_slice.sv $(REVIEW_DIR)/bad/evp_slice.sv | grep -c '^>') -eq 1
	$(CLAIMS_BENCH) $(subst rtl/evp_slice.sv,$(REVIEW_DIR)/bad/evp_slice.sv,$(RTL_FILES)) +test=blocked \
	    > $(REVIEW_DIR)/bad/start.log 2>&1; test $$? -eq 1
	grep -q "u_claims.block_keeps_integral" $(REVIEW_DIR)/bad/start.log
	! grep -q "^MISS" $(REVIEW_DIR)/bad/start.log
	sed -e 's/^\( *assign next_block *= marking & ~next_own\);/\1 \& ~claimed_now;/' \
	    rtl/evp_dispatch.sv > $(REVIEW_DIR)/bad/evp_dispatch.sv
	test $$(diff rtl/evp_dispatch.sv $(REVIEW_DIR)/bad/evp_dispatch.sv | grep -c '^>') -eq 1
	grep -q "^ *assign next_block *= marking & ~next_own & ~claimed_now;" $(REVIEW_DIR)/bad/evp_dispatch.sv
	$(CLAIMS_BENCH) $(subst rtl/evp_dispatch.sv,$(REVIEW_DIR)/bad/evp_dispatch.sv,$(RTL_FILES)) +test=tail \
	    > $(REVIEW_DIR)/bad/dispatch.log 2>&1; test $$? -eq 1
	grep -q "u_dispatch.u_claims.block_reaches_window" $(REVIEW_DIR)/bad/dispatch.log
	grep -q "^MISS \[tail\] edge [0-9]*: word 0 is " $(REVIEW_DIR)/bad/dispatch.log
	sed -e 's/^\( *end else if (claim_block\)) begin/\1 \&\& !owned) begin/' \
	    rtl/evp_slice.sv > $(REVIEW_DIR)/bad/evp_slice_no_tail.sv
	test $$(diff rtl/evp_slice.sv $(REVIEW_DIR)/bad/evp_slice_no_tail.sv | grep -c '^>') -eq 1
	$(CLAIMS_BENCH) $(subst rtl/evp_slice.sv,$(REVIEW_DIR)/bad/evp_slice_no_tail.sv,$(RTL_FILES)) +test=tail \
	    > $(REVIEW_DIR)/bad/no_tail.log 2>&1; test $$? -eq 1
	grep -q "u_slice.u_claims.claimed_by_any_window" $(REVIEW_DIR)/bad/no_tail.log
	grep -q "^MISS \[tail\] edge [0-9]*: word 0 is " $(REVIEW_DIR)/bad/no_tail.log
	for case in pending blocked tail tail_losers; do \
	    awk '!changed && /^10/ { digit = substr($$0, 25, 1); \
	        $$0 = substr($$0, 1, 24) substr("1032547698badcfe", index("0123456789abcdef", digit), 1) substr($$0, 26); \
	        changed = 1 } 1' tests/cases/bench/$$case.hex > $(REVIEW_DIR)/bad/tests/cases/bench/$$case.hex || exit 1; \
	    test $$(diff tests/cases/bench/$$case.hex $(REVIEW_DIR)/bad/tests/cases/bench/$$case.hex | grep -c '^>') -eq 1 \
	        || exit 1; \
	    (cd $(REVIEW_DIR)/bad && $(CLAIMS_BENCH) $(addprefix $(CURDIR)/,$(RTL_FILES)) +test=$$case) \
	        > $(REVIEW_DIR)/bad/$$case.log 2>&1; test $$? -eq 1 || exit 1; \
	    grep -q "^MISS \[$$case\] edge [0-9]*: word 0 is " $(REVIEW_DIR)/bad/$$case.log || exit 1; \
	done
	@echo "the claim checks failed on the slices and the dispatch with their faults, and the bench on the changed words, as expected"

# Memory self-test bench: the whole test, one injected fault a run, scan
# shift, resets and refused starts, with the taps of tb/evp_sram_tap.sv
# bound into every macro; then the locked bench's case of a test followed
# by a reload of every table word.
MBIST_FILES := $(CURDIR)/tb/evp_sram_tap.sv $(CURDIR)/tb/evp_mbist_tb.sv
MBIST_RUNS  := march stuck0_48 stuck1_48 stuck0_64 stuck1_64 stuck0_32 stuck1_32 example transition decoder \
               coupling_bits coupling_words order scan reset_core reset_fabric reset_both starts acq_clear
MBIST_DIR   := $(BUILD)/mbist

mbist-bench:
	@mkdir -p $(MBIST_DIR)
	@failed=0; for run in $(MBIST_RUNS); do \
	    $(SIM) $(MBIST_FILES) $(RTL_FILES) +test=$$run > $(MBIST_DIR)/$$run.log 2>&1; status=$$?; \
	    if [ $$status -eq 0 ] && grep -q "^BENCH PASS" $(MBIST_DIR)/$$run.log && ! grep -q "^MISS" $(MBIST_DIR)/$$run.log; then \
	        echo "PASS $$run"; \
	    else \
	        echo "FAIL $$run: $$(grep -c '^MISS' $(MBIST_DIR)/$$run.log) misses, $$(grep -c 'assertion failed' $(MBIST_DIR)/$$run.log) failed assertions"; \
	        failed=1; \
	    fi; \
	done; \
	$(CLAIMS_BENCH) $(RTL_FILES) +test=selftest > $(MBIST_DIR)/selftest.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] && grep -q "^BENCH PASS" $(MBIST_DIR)/selftest.log; then echo "PASS selftest"; \
	else echo "FAIL selftest: $$(grep -c '^MISS' $(MBIST_DIR)/selftest.log) misses"; failed=1; fi; \
	exit $$failed

# Each check of the memory self-test bench on a copy of one RTL file with
# one line changed, then on a changed expectation: the comparator's
# expected value inverted, BIST_EN taken down by the core reset an edge
# early, BIST_EN down at the core reset without the cycle after an operation
# (port B's rule at the fabric clock), the first write right after BIST_EN
# rises, BIST_EN down an edge early, a wrapper without the scan gate of
# A_BIST_MEN, the memories held in scan_en alone, a BIST_REN that rests at
# 1, a BIST clock tied off, a B_BIST_EN of its own, results that a core
# reset keeps, a start taken while busy, the highest failing bit for the
# lowest, reads one cycle longer, a FIFO read held one cycle, a BIST write
# that a core reset does not stop, the checkerboard without its address
# term, MBIST_FAILS writable, acquisition on during the test, table accesses
# let through during it, a start taken with an event in flight, and a clear
# of ACQ_ENABLE that the core never counts; then the test's length, a
# fault's expected MBIST_FIRST, the earliest start after a clear, port B's
# edge taken as fixed, a word of the case selftest changed, and a case whose
# start follows a clear of ACQ_ENABLE by 10 edges, which the generator
# refuses.
MBIST_BAD := $(MBIST_DIR)/bad

# as: $(call mbist_bad,NAME,RTL FILE,RUN,MESSAGE) on $(MBIST_BAD)/NAME.sv, with
# no comma in MESSAGE
define mbist_bad
	test $$(diff rtl/$(2) $(MBIST_BAD)/$(1).sv | grep -c '^<') -eq 1
	$(SIM) $(MBIST_FILES) $(subst rtl/$(2),$(MBIST_BAD)/$(1).sv,$(RTL_FILES)) +test=$(3) \
	    > $(MBIST_BAD)/$(1).log 2>&1; test $$? -eq 1
	grep -q "^MISS edge [0-9]*: $(4)" $(MBIST_BAD)/$(1).log
endef

mbist-bench-fails:
	@mkdir -p $(MBIST_BAD)/tests/cases/bench
	sed -e 's/^\( *assign difference *= field_data ^\) {8{data_odd_q, data_even_q}};/\1 ~{8{data_odd_q, data_even_q}};/' \
	    rtl/evp_mbist.sv > $(MBIST_BAD)/compare.sv
	$(call mbist_bad,compare,evp_mbist.sv,march,march: MBIST_FAILS: 0184 reads 000003ff. expected 00000000)
	sed -e 's/^\( *bist_enable_q <= \)running | operating | operated;/\1~rst \& (running | operating | operated);/' \
	    rtl/evp_mbist.sv > $(MBIST_BAD)/bist_enable.sv
	$(call mbist_bad,bist_enable,evp_mbist.sv,reset_core,macro [0-9]*: .*BIST_EN went from .* with MEN or BIST_MEN high)
	grep -q "^MISS edge [0-9]*: reset_core, offset 0: BIST_EN first seen low at edge [0-9]* after a core reset" $(MBIST_BAD)/bist_enable.log
	sed -e 's/^\( *bist_enable_q <= running | operating\) | operated;/\1;/' rtl/evp_mbist.sv > $(MBIST_BAD)/port_b.sv
	$(call mbist_bad,port_b,evp_mbist.sv,reset_core,macro [89]: B_BIST_EN went from 1 to 0 between fabric edges [0-9]* and [0-9]* with MEN or BIST_MEN high)
	! grep -q "^MISS edge [0-9]*: macro [0-9]: A_BIST_EN went from" $(MBIST_BAD)/port_b.log
	sed -e 's/^\( *ready *<= running\) \& bist_enable_q;/\1;/' rtl/evp_mbist.sv > $(MBIST_BAD)/turn_on.sv
	$(call mbist_bad,turn_on,evp_mbist.sv,march,march: BIST_EN first seen high at edge [0-9]*. expected [0-9]*)
	sed -e 's/^\( *bist_enable_q <= \)running | operating | operated;/\1running_next | operating | operated;/' \
	    rtl/evp_mbist.sv > $(MBIST_BAD)/turn_off.sv
	$(call mbist_bad,turn_off,evp_mbist.sv,march,march: BIST_EN first seen low again at edge [0-9]*. expected)
	sed -e 's/^\( *\.A_BIST_MEN *(bist_access\) \& ~test_hold),/\1),/' rtl/evp_sram_256x48.sv > $(MBIST_BAD)/scan.sv
	$(call mbist_bad,scan,evp_sram_256x48.sv,scan,macro [0-3]: A_MEN [01x]. A_BIST_MEN [1x] while scan_en or test_mode is 1)
	sed -e 's/^\( *assign test_hold = scan_en\) | test_mode;/\1;/' rtl/evp.sv > $(MBIST_BAD)/test_mode.sv
	$(call mbist_bad,test_mode,evp.sv,scan,macro [0-9]: .* while scan_en or test_mode is 1 .0. 1.)
	sed -e 's/^\( *\.A_BIST_REN *(\)bist_read),/\1~bist_write),/' rtl/evp_sram_256x48.sv > $(MBIST_BAD)/rest.sv
	$(call mbist_bad,rest,evp_sram_256x48.sv,march,macro [0-3]: A_BIST_MEN 0. A_BIST_WEN 0. A_BIST_REN 1 at edge [0-9]*. outside the test)
	sed -e "s/^\( *\.A_BIST_CLK *(\)clk),/\11'b0),/" rtl/evp_sram_256x64.sv > $(MBIST_BAD)/bist_clock.sv
	$(call mbist_bad,bist_clock,evp_sram_256x64.sv,march,macro [4-7]: A_BIST_CLK 0 and A_CLK 1 differ)
	sed -e "s/^\( *\.B_BIST_EN *(\)bist_enable),/\11'b1),/" rtl/evp_sram_2p_256x32.sv > $(MBIST_BAD)/bist_net.sv
	$(call mbist_bad,bist_net,evp_sram_2p_256x32.sv,march,macro [89]: BIST_EN of port 1 is 1)
	sed -e 's/^\( *if (\)rst || start\() begin\)/\1start\2/' rtl/evp_mbist.sv > $(MBIST_BAD)/results_reset.sv
	$(call mbist_bad,results_reset,evp_mbist.sv,reset_core,reset_core. offset 0: MBIST_FAILS: 0184 reads 00000010. expected 00000000)
	sed -e 's/^\( *assign start_refused *= \)busy | /\1/' rtl/evp_mbist.sv > $(MBIST_BAD)/refuse.sv
	$(call mbist_bad,refuse,evp_mbist.sv,starts,starts. while busy: start answered 00. expected 10)
	sed -e 's/^\( *for (int bit_index = \)15; bit_index >= 0; bit_index--)/\10; bit_index <= 15; bit_index++)/' \
	    rtl/evp_mbist.sv > $(MBIST_BAD)/lowest.sv
	$(call mbist_bad,lowest,evp_mbist.sv,order,order: MBIST_FIRST: 0188 reads 80002d08. expected 80002808)
	sed -e "s/step == 6'(READ_STEPS - 1);/step == 6'(READ_STEPS);/" rtl/evp_mbist.sv > $(MBIST_BAD)/read_steps.sv
	$(call mbist_bad,read_steps,evp_mbist.sv,march,macro 0: operation 257 (pass 0. M1. address 0) at edge [0-9]*. expected)
	sed -e "s/^\( *read_q *<= advance_next \& ~write_next \& step_next\) <= 6'd1;/\1 == 6'd0;/" \
	    rtl/evp_mbist.sv > $(MBIST_BAD)/hold.sv
	$(call mbist_bad,hold,evp_mbist.sv,march,macro [89]: B_BIST_MEN high for 1 core cycles)
	sed -e "0,/^ *bist_write_q *<= 1'b0;/{/^ *bist_write_q *<= 1'b0;/d}" rtl/evp_mbist.sv > $(MBIST_BAD)/stop.sv
	$(call mbist_bad,stop,evp_mbist.sv,reset_core,macro [0-9]*: BIST write of address [0-9]* after the core reset stopped the test)
	sed -e 's/^\( *data_even_q *<= value_next ^\) (pass_next \& address_next\[0\]);/\1 pass_next;/' \
	    rtl/evp_mbist.sv > $(MBIST_BAD)/background.sv
	$(call mbist_bad,background,evp_mbist.sv,march,macro 0: operation 2560 (pass 1. M0. address 0) writes 0000ffffffffffff. expected 0000aaaaaaaaaaaa)
	sed -e 's/^\( *response_error *<= (start_request \& start_refused)\) | ((request_fails | request_first) \& reg_request.write);/\1;/' \
	    rtl/evp_mbist.sv > $(MBIST_BAD)/read_only.sv
	$(call mbist_bad,read_only,evp_mbist.sv,starts,starts: MBIST_FAILS is read-only: write 000003ff to 0184 answered 00. expected 10)
	sed -e 's/^\( *assign core_acq_enable = config_core.acq_enable\) \& ~test_busy;/\1;/' rtl/evp.sv > $(MBIST_BAD)/acquisition.sv
	$(call mbist_bad,acquisition,evp.sv,starts,starts: EVENTS in the test. later: 0100 reads 0000000a. expected 00000000)
	grep -q "^MISS edge [0-9]*: starts: LIVE_CYCLES grew by [0-9]* from the test" $(MBIST_BAD)/acquisition.log
	sed -e "s/^\( *assign request_refused *= .*\) \& test_running;/\1 \& 1'b0;/" rtl/evp_correction.sv > $(MBIST_BAD)/tables.sv
	$(call mbist_bad,tables,evp_correction.sv,starts,no write response from 4000)
	sed -e 's/^\( *assign start_refused *= busy | acq_enable | ~acq_quiet\) | events_in_flight;/\1;/' \
	    rtl/evp_mbist.sv > $(MBIST_BAD)/in_flight.sv
	$(call mbist_bad,in_flight,evp_mbist.sv,acq_clear,acq_clear. clear -\?[0-9]* cycles from the pulse. strobes at [a-z]* edges: the start was taken. and the trigger took an engine)
	sed -e "s/^\( *quiet_cycles <= quiet_cycles + 3'd\)1;/\10;/" rtl/evp_mbist.sv > $(MBIST_BAD)/quiet.sv
	$(call mbist_bad,quiet,evp_mbist.sv,acq_clear,acq_clear. delay [1-3]: a start decided at edge [0-9]*. [0-9]* edges after the clear's response. answered 10)
	sed -e 's/^\( *localparam int TEST_CYCLES = TURN_ON_CYCLES + 2 \* PASS_CYCLES\) + 1;/\1 + 101;/' \
	    tb/evp_sram_tap.sv > $(MBIST_BAD)/evp_sram_tap.sv
	test $$(diff tb/evp_sram_tap.sv $(MBIST_BAD)/evp_sram_tap.sv | grep -c '^>') -eq 1
	$(SIM) $(MBIST_BAD)/evp_sram_tap.sv $(CURDIR)/tb/evp_mbist_tb.sv $(RTL_FILES) +test=march \
	    > $(MBIST_BAD)/cycles.log 2>&1; test $$? -eq 1
	grep -q "^MISS edge [0-9]*: march: MBIST_CONTROL reads 00000002 between edges [0-9]* and [0-9]*. before BUSY falls" \
	    $(MBIST_BAD)/cycles.log
	sed -e "s/first = 32'h8007_3FFF;/first = 32'h8007_3EFF;/" tb/evp_mbist_tb.sv > $(MBIST_BAD)/evp_mbist_tb.sv
	test $$(diff tb/evp_mbist_tb.sv $(MBIST_BAD)/evp_mbist_tb.sv | grep -c '^>') -eq 1
	$(SIM) $(CURDIR)/tb/evp_sram_tap.sv $(MBIST_BAD)/evp_mbist_tb.sv $(RTL_FILES) +test=stuck1_64 \
	    > $(MBIST_BAD)/expected.log 2>&1; test $$? -eq 1
	grep -q "^MISS edge [0-9]*: stuck1_64: MBIST_FIRST: 0188 reads 80073fff, expected 80073eff" $(MBIST_BAD)/expected.log
	grep -q "^MISS edge [0-9]*: stuck1_64: the March model gives MBIST_FAILS 080, MBIST_FIRST 80073fff" $(MBIST_BAD)/expected.log
	sed -e 's/^\( *if (origin < decided + \)9)/\113)/' tb/evp_mbist_tb.sv > $(MBIST_BAD)/window_tb.sv
	test $$(diff tb/evp_mbist_tb.sv $(MBIST_BAD)/window_tb.sv | grep -c '^>') -eq 1
	$(SIM) $(CURDIR)/tb/evp_sram_tap.sv $(MBIST_BAD)/window_tb.sv $(RTL_FILES) +test=acq_clear \
	    > $(MBIST_BAD)/window.log 2>&1; test $$? -eq 1
	grep -q "^MISS edge [0-9]*: acq_clear. delay 0: the start was taken at edge [0-9]*. 12 edges after the clear was decided" \
	    $(MBIST_BAD)/window.log
	sed -e 's/^\( *if (\)!fabric_edge(want_edge))/\1want_edge % 2 == 0)/' tb/evp_sram_tap.sv > $(MBIST_BAD)/parity_tap.sv
	test $$(diff tb/evp_sram_tap.sv $(MBIST_BAD)/parity_tap.sv | grep -c '^>') -eq 1
	$(SIM) $(MBIST_BAD)/parity_tap.sv $(CURDIR)/tb/evp_mbist_tb.sv $(RTL_FILES) +test=stuck1_32 \
	    > $(MBIST_BAD)/parity.log 2>&1; test $$? -eq 1
	grep -q "^MISS edge [0-9]*: macro [89]: operation [0-9]* (pass 0. M1. address 0) at edge [0-9]*. expected" \
	    $(MBIST_BAD)/parity.log
	grep -q "^MISS edge [0-9]*: stuck1_32: no port-B read at the first of its two core cycles" $(MBIST_BAD)/parity.log
	python3 -c 'from model.mbist_cases import *; builder = Builder("clear", pedestal=250); \
	    builder.write(CTRL, 1, edge=100); builder.write(CTRL, 0, edge=300); \
	    builder.write(MBIST_CONTROL, 1, edge=310); builder.wait(600); builder.end(); evaluate(builder.scenario)' \
	    > $(MBIST_BAD)/generator.log 2>&1; test $$? -eq 1
	grep -q "ScenarioError: a start at edge 310. 10 edges after ACQ_ENABLE was cleared" $(MBIST_BAD)/generator.log
	awk '!changed && /^10/ { digit = substr($$0, 25, 1); \
	    $$0 = substr($$0, 1, 24) substr("1032547698badcfe", index("0123456789abcdef", digit), 1) substr($$0, 26); \
	    changed = 1 } 1' tests/cases/bench/selftest.hex > $(MBIST_BAD)/tests/cases/bench/selftest.hex
	test $$(diff tests/cases/bench/selftest.hex $(MBIST_BAD)/tests/cases/bench/selftest.hex | grep -c '^>') -eq 1
	(cd $(MBIST_BAD) && $(CLAIMS_BENCH) $(addprefix $(CURDIR)/,$(RTL_FILES)) +test=selftest) \
	    > $(MBIST_BAD)/selftest.log 2>&1; test $$? -eq 1
	grep -q "^MISS \[selftest\] edge [0-9]*: word 0 is " $(MBIST_BAD)/selftest.log
	@echo "the memory self-test bench failed in the right check on each changed RTL file and expectation, as expected"

# Register port bench: the deciding edge of an access against a core reset (a
# configuration or LFSR write beside a table read, the read alone, and the
# pair a fabric cycle earlier and later), against a fabric reset (a table or
# LFSR write after a read, with the reset two, four and six edges after the
# write's acceptance and two before it), and the order of a write and a read.
REGS_FILES := $(CURDIR)/tb/evp_regs_tb.sv
REGS_RUNS  := core_trig_level core_lfsr core_read_alone core_earlier core_later \
              fabric_table_2 fabric_table_4 fabric_table_6 fabric_table_lost \
              fabric_lfsr_2 fabric_lfsr_4 fabric_lfsr_6 fabric_lfsr_lost order
REGS_DIR   := $(BUILD)/regs

regs-bench:
	@mkdir -p $(REGS_DIR)
	@failed=0; for run in $(REGS_RUNS); do \
	    $(SIM) $(REGS_FILES) $(RTL_FILES) +test=$$run > $(REGS_DIR)/$$run.log 2>&1; status=$$?; \
	    if [ $$status -eq 0 ] && grep -q "^BENCH PASS" $(REGS_DIR)/$$run.log && ! grep -q "^MISS" $(REGS_DIR)/$$run.log; then \
	        echo "PASS $$run"; \
	    else \
	        echo "FAIL $$run: $$(grep -c '^MISS' $(REGS_DIR)/$$run.log) misses"; \
	        failed=1; \
	    fi; \
	done; \
	exit $$failed

# Each check of the register port bench on a copy of evp_regs.sv with one line
# changed: a core reset seen at the deciding edge that no longer ends the
# access, no such reset seen at all (the port as it was before the deciding
# edge was specified), a write accepted while a read waits, a read response
# that the fabric reset sets, and arready high in the fabric reset; then the
# bench's own rules moved by one fabric cycle, for each reset.
REGS_BAD := $(REGS_DIR)/bad

# as: $(call regs_bad,NAME,RUN,MESSAGE) on $(REGS_BAD)/NAME.sv, with no comma
# in MESSAGE
define regs_bad
	test $$(diff rtl/evp_regs.sv $(REGS_BAD)/$(1).sv | grep -c '^<') -eq 1
	$(SIM) $(REGS_FILES) $(subst rtl/evp_regs.sv,$(REGS_BAD)/$(1).sv,$(RTL_FILES)) +test=$(2) \
	    > $(REGS_BAD)/$(1)_$(2).log 2>&1; test $$? -eq 1
	grep -q "^MISS edge [0-9]*: $(3)" $(REGS_BAD)/$(1)_$(2).log
endef

# as: $(call regs_bad_bench,NAME,RUN,MESSAGE) on $(REGS_BAD)/NAME_tb.sv
define regs_bad_bench
	test $$(diff tb/evp_regs_tb.sv $(REGS_BAD)/$(1)_tb.sv | grep -c '^>') -eq 1
	$(SIM) $(REGS_BAD)/$(1)_tb.sv $(RTL_FILES) +test=$(2) > $(REGS_BAD)/$(1)_$(2).log 2>&1; test $$? -eq 1
	grep -q "^MISS edge [0-9]*: $(3)" $(REGS_BAD)/$(1)_$(2).log
endef

regs-bench-fails:
	@mkdir -p $(REGS_BAD)
	sed -e 's/^\( *assign local_finish *= .*core_rst\) | operation_reset_seen);/\1);/' rtl/evp_regs.sv > $(REGS_BAD)/finish.sv
	$(call regs_bad,finish,core_trig_level,core_trig_level: no response to the read accepted at [0-9]*$$)
	$(call regs_bad,finish,core_lfsr,core_lfsr: no response to the read accepted at [0-9]*$$)
	sed -e "s/^\( *assign operation_reset_seen = \).*;/\11'b0;/" rtl/evp_regs.sv > $(REGS_BAD)/reset_seen.sv
	$(call regs_bad,reset_seen,core_trig_level,core_trig_level: read accepted at [0-9]* and decided at [0-9]* answered 00. expected 10)
	$(call regs_bad,reset_seen,core_lfsr,core_lfsr: read accepted at [0-9]* and decided at [0-9]* answered 00. expected 10)
	sed -e 's/^\( *\)& ~read_pending & ~read_handshake;/\1;/' rtl/evp_regs.sv > $(REGS_BAD)/read_wait.sv
	$(call regs_bad,read_wait,order,order: write behind a read: write accepted at [0-9]* while the read accepted at [0-9]* waited)
	$(call regs_bad,read_wait,fabric_table_2,fabric_table_2: write accepted at [0-9]* and decided at [0-9]*. to take effect: 8814 reads 00001357. expected 00002468)
	$(call regs_bad,read_wait,fabric_table_4,fabric_table_4: write accepted at [0-9]* and decided at [0-9]*. to take effect: 8814 reads 00001357. expected 00002468)
	$(call regs_bad,read_wait,fabric_lfsr_2,fabric_lfsr_2: write accepted at [0-9]* and decided at [0-9]*. to take effect: 0124 reads 00003c5a. expected 00005a3c)
	$(call regs_bad,read_wait,fabric_lfsr_4,fabric_lfsr_4: write accepted at [0-9]* and decided at [0-9]*. to take effect: 0124 reads 00003c5a. expected 00005a3c)
	$(call regs_bad,read_wait,fabric_table_6,fabric_table_6: write accepted at [0-9]* while the read accepted at [0-9]* waited)
	$(call regs_bad,read_wait,fabric_lfsr_6,fabric_lfsr_6: write accepted at [0-9]* while the read accepted at [0-9]* waited)
	$(call regs_bad,read_wait,fabric_table_lost,fabric_table_lost: write accepted at [0-9]* while the read accepted at [0-9]* waited)
	$(call regs_bad,read_wait,fabric_lfsr_lost,fabric_lfsr_lost: write accepted at [0-9]* while the read accepted at [0-9]* waited)
	sed -e "s/^\( *rvalid         <= \)1'b0;/\11'b1;/" rtl/evp_regs.sv > $(REGS_BAD)/stray.sv
	$(call regs_bad,stray,fabric_table_2,rvalid with no read waiting for its response)
	sed -e 's/^\( *assign s_axil_arready = read_ready\) & ~fabric_rst;/\1 | fabric_rst;/' rtl/evp_regs.sv > $(REGS_BAD)/quiet.sv
	$(call regs_bad,quiet,fabric_lfsr_2,in the fabric reset: awready 0. wready 0. arready 1)
	sed -e 's/decided <= core_high_from + 1;/decided <= core_high_from + 3;/' tb/evp_regs_tb.sv > $(REGS_BAD)/core_rule_tb.sv
	$(call regs_bad_bench,core_rule,core_later,core_later: write to 0124 accepted at [0-9]* and decided at [0-9]* answered 00. expected 10)
	sed -e 's/decided >= fabric_low_from + 4 /decided >= fabric_low_from + 6 /' tb/evp_regs_tb.sv > $(REGS_BAD)/fabric_rule_tb.sv
	$(call regs_bad_bench,fabric_rule,fabric_table_lost,fabric_table_lost: write accepted at [0-9]* and decided at [0-9]*. to take effect: 8814 reads 00007531. expected 00002468)
	@echo "the register port bench failed in the right check on each changed line of the register port and of its own rules, as expected"

# The arbiter's counters against its decisions, proved by induction from any
# start state in which the counts equal the counters, so that the high bits,
# which no bench run reaches in its time, are checked at their carries too.
PROOF_DIR := $(BUILD)/proofs

counter-proof:
	@mkdir -p $(PROOF_DIR)
	sby -f -d $(PROOF_DIR)/arbiter_counters tests/proofs/arbiter_counters.sby > $(PROOF_DIR)/arbiter_counters.log 2>&1 \
	    || { tail -20 $(PROOF_DIR)/arbiter_counters.log; exit 1; }
	grep -q "DONE (PASS, rc=0)" $(PROOF_DIR)/arbiter_counters.log
	@echo "the arbiter's counters hold their counts"

# bit 17 of DEADTIME_DROPS stuck at 0, for every reader of the counter
counter-proof-fails:
	@mkdir -p $(PROOF_DIR)/counter_bad
	sed -e "s/^\( *\)dead_time_drops <= rst ? '0 : dead_time_drops + 1'b1;/\1dead_time_stored <= rst ? '0 : dead_time_drops + 1'b1;/" \
	    -e "s/^\( *\)logic \[31:0\] dead_time_drops;/&\n\1logic [31:0] dead_time_stored;\n\1assign dead_time_drops = dead_time_stored \& ~32'h0002_0000;/" \
	    rtl/evp_arbiter.sv > $(PROOF_DIR)/counter_bad/evp_arbiter.sv
	test $$(diff rtl/evp_arbiter.sv $(PROOF_DIR)/counter_bad/evp_arbiter.sv | grep -c '^>') -eq 3
	sed -e 's#^rtl/evp_arbiter.sv$$#evp_arbiter.sv $(PROOF_DIR)/counter_bad/evp_arbiter.sv#' \
	    tests/proofs/arbiter_counters.sby > $(PROOF_DIR)/counter_bad/arbiter_counters.sby
	grep -q "^evp_arbiter.sv $(PROOF_DIR)/counter_bad/evp_arbiter.sv$$" $(PROOF_DIR)/counter_bad/arbiter_counters.sby
	sby -f -d $(PROOF_DIR)/counter_bad/run $(PROOF_DIR)/counter_bad/arbiter_counters.sby \
	    > $(PROOF_DIR)/counter_bad/run.log 2>&1; test $$? -eq 2
	grep -q "DONE (FAIL, rc=2)" $(PROOF_DIR)/counter_bad/run.log
	@echo "the counter proof failed on DEADTIME_DROPS with bit 17 stuck at 0, as expected"

# sign-off's checks of the sources: lock, design, bench, mutants and, since the RTL freeze, coverage
SIGNOFF_JOBS ?= $(THREADS)
FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

function:
	signoff run signoff/evp.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff-function

# sign-off's power check with the idle and partial-load runs, each with its
# own --out, and the ratios of standard-cell power against the workload's
$(BUILD)/evp_power_%.toml: signoff/evp.toml
	@mkdir -p $(BUILD)
	sed -e 's/^workload = "test=workload"/workload = "test=$*"/' signoff/evp.toml > $@
	grep -q '^workload = "test=$*"' $@

signoff-power-%: $(BUILD)/evp_power_%.toml eco
	signoff run $(BUILD)/evp_power_$*.toml --only power -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff-power-$*

signoff-power-ratios: signoff-power-idle signoff-power-partial
	python3 scripts/signoff_power_ratios.py $(BUILD)/signoff/report.json $(BUILD)/signoff-power-idle/report.json \
	    $(BUILD)/signoff-power-partial/report.json signoff/pending
	python3 scripts/signoff_power_units.py $(SYNTH_DIR)/units.tsv $(BUILD)/signoff $(BUILD)/signoff-power-idle \
	    $(BUILD)/signoff-power-partial

signoff-power-fails:
	@mkdir -p $(BUILD)
	python3 scripts/signoff_power_ratios.py tests/cases/signoff_power/workload.json tests/cases/signoff_power/idle.json \
	    tests/cases/signoff_power/partial.json > $(BUILD)/signoff_power_fails.log 2>&1; test $$? -eq 1
	grep -q "^FAIL idle: 15.0 % of full load" $(BUILD)/signoff_power_fails.log
	grep -q "^FAIL partial: .* has no power figures" $(BUILD)/signoff_power_fails.log
	grep -q "^FAIL full load: 39.950 mW of standard cells (at most 29.0813 mW)" $(BUILD)/signoff_power_fails.log
	python3 scripts/signoff_power_ratios.py tests/cases/signoff_power/workload_28.json tests/cases/signoff_power/idle_2.json \
	    tests/cases/signoff_power/partial_69.json > $(BUILD)/signoff_power_partial.log 2>&1; test $$? -eq 1
	grep -q "^FAIL partial against release 1.2: 69.0 % of full load (at most 68.4 %)" $(BUILD)/signoff_power_partial.log
	grep -q "^PASS partial: 69.0 % of full load (limit 70.0 %)" $(BUILD)/signoff_power_partial.log
	grep -q "^PASS full load: 28.000 mW" $(BUILD)/signoff_power_partial.log
	@echo "signoff_power_ratios failed on the bad reports, as expected"

# IR-drop feed points at the chip's TopMetal2 crossings, written into the
# sign-off configuration from the finished layout (rerun when the grid moves)
feeds: $(ECO_DEF)
	python3 scripts/supply_feeds.py $(ECO_DEF) signoff/evp_feeds.toml

# Standard-cell area by unit, kind of cell and origin, of the synthesized
# netlist and of the finished layout, with the nets that repair buffered
AREA_ARGS = $(SYNTH_DIR)/units.tsv --lef $(STDCELL_LEF) $(SRAM_LEFS) --liberty $(STDCELL_SLOW)
area-breakdown: $(NETLIST) $(ECO_DEF)
	python3 scripts/area_breakdown.py $(NETLIST) $(AREA_ARGS) > $(BUILD)/area_synth.txt
	python3 scripts/area_breakdown.py $(ECO_DEF) $(AREA_ARGS) --synthesized $(NETLIST) > $(BUILD)/area_eco.txt
	@head -4 $(BUILD)/area_synth.txt; head -5 $(BUILD)/area_eco.txt

area-breakdown-fails:
	python3 scripts/area_breakdown.py tests/cases/area_breakdown/unknown_master.def tests/cases/area_breakdown/units.tsv \
	    --lef $(STDCELL_LEF) > $(BUILD)/area_fails.log 2>&1; test $$? -eq 1
	grep -q "without a size in the LEF: sg13g2_buf_32; instances with unclassified names: 1" $(BUILD)/area_fails.log
	@echo "area_breakdown failed on the unknown master and the unclassified name, as expected"

# Clock insertion delay, skew and worst clock slew of the finished layout,
# in mode func at both corners, for the integration notes
CLOCK_DB      ?= $(ECO_DB)
CLOCK_REPORTS := $(BUILD)/clock_report

$(CLOCK_REPORTS)/%.txt: $(CLOCK_DB) scripts/clock_report.tcl $(SDC_func) $(ROUTE_REPORTS)/rc_%.rules
	@mkdir -p $(CLOCK_REPORTS)
	LIBS="$(LIBS_$*)" SDC="$(SDC_func)" MODE=func CORNER=$* DB=$(CLOCK_DB) \
	RC_RULES=$(ROUTE_REPORTS)/rc_$*.rules REPORT=$@ \
	$(LAYOUT_RUN) scripts/clock_report.tcl > $(CLOCK_REPORTS)/$*.log 2>&1 || { rm -f $@; tail -20 $(CLOCK_REPORTS)/$*.log; exit 1; }

# Each corner needs exactly one line of registers, memories and slew for
# each clock and one for each direction between the clocks, and any other
# line fails.
CLOCK_CORNERS := slow fast
CLOCK_NAMES   := core_clk fabric_clk
CLOCK_REPORT_CHECK = awk -v corners="$(CLOCK_CORNERS)" -v clocks="$(CLOCK_NAMES)" ' \
    BEGIN { number = "-?[0-9]+\\.[0-9]+"; pins = " pins [1-9][0-9]* min " number " mean " number " max " number }; \
    /^corner [a-z]+ mode func$$/ && index(" " corners " ", " " $$2 " ") { corner = $$2; next }; \
    corner != "" && $$0 ~ ("^clock [a-z_]+ registers" pins " skew " number "$$") { seen[corner, $$2, "registers"]++; next }; \
    corner != "" && $$0 ~ ("^clock [a-z_]+ memories" pins "$$") { seen[corner, $$2, "memories"]++; next }; \
    corner != "" && $$0 ~ ("^clock [a-z_]+ slew " number " pin [^ ]+$$") { seen[corner, $$2, "slew"]++; next }; \
    corner != "" && $$0 ~ ("^crossing [a-z_]+ [a-z_]+ setup " number " hold " number "$$") { seen[corner, $$2 " to " $$3, "crossing"]++; next }; \
    { printf "clock report: unparsed line %d: %s\n", NR, $$0; failed = 1 }; \
    END { \
        corner_count = split(corners, corner_list, " "); clock_count = split(clocks, clock_list, " "); \
        split("registers memories slew", kinds, " "); \
        for (i = 1; i <= corner_count; i++) for (j = 1; j <= clock_count; j++) for (k = 1; k <= 3; k++) { \
            count = seen[corner_list[i], clock_list[j], kinds[k]] + 0; \
            if (count != 1) { printf "clock report: %s %s %s: %d lines\n", corner_list[i], clock_list[j], kinds[k], count; failed = 1 } \
        }; \
        for (i = 1; i <= corner_count; i++) for (j = 1; j <= clock_count; j++) for (k = 1; k <= clock_count; k++) if (j != k) { \
            count = seen[corner_list[i], clock_list[j] " to " clock_list[k], "crossing"] + 0; \
            if (count != 1) { printf "clock report: %s %s to %s crossing: %d lines\n", corner_list[i], clock_list[j], clock_list[k], count; failed = 1 } \
        }; \
        exit failed \
    }'

$(BUILD)/clock_report.txt: $(foreach corner,$(CLOCK_CORNERS),$(CLOCK_REPORTS)/$(corner).txt)
	cat $^ > $@.part
	$(CLOCK_REPORT_CHECK) $@.part || { rm -f $@ $@.part; exit 1; }
	mv $@.part $@

clock-report: $(BUILD)/clock_report.txt
	cat $<

# the check must fail on a report with a missing and an unparsed line
clock-report-fails:
	@mkdir -p $(BUILD)
	printf '%s\n' 'corner slow mode func' \
	    'clock core_clk registers pins 13458 min 2.1034 mean 2.1700 max 2.4489 skew 0.3455' \
	    'clock core_clk memories pins 10 min 1.8190 mean 1.8900 max 2.0220' \
	    'clock core_clk slew 0.1119 pin u_macro/A_CLK' \
	    'clock fabric_clk registers pins 347 min 1.5868 mean 1.6064 max 1.6690 skew 0.0822' \
	    'clock fabric_clk slew 0.0600 pin u_macro/B_CLK' \
	    'crossing core_clk fabric_clk setup 4.2000 hold 0.3000' \
	    'crossing fabric_clk core_clk setup 1.1000 hold 0.2000' \
	    'corner fast mode func' \
	    'clock core_clk registers pins 13458 min 0.9 mean 0.96 max 1.1 skew' \
	    > $(BUILD)/clock_report_bad.txt
	$(CLOCK_REPORT_CHECK) $(BUILD)/clock_report_bad.txt > $(BUILD)/clock_report_fails.log 2>&1; test $$? -eq 1
	grep -q "^clock report: unparsed line 10: clock core_clk registers" $(BUILD)/clock_report_fails.log
	grep -q "^clock report: slow fabric_clk memories: 0 lines" $(BUILD)/clock_report_fails.log
	grep -q "^clock report: fast fabric_clk slew: 0 lines" $(BUILD)/clock_report_fails.log
	grep -q "^clock report: fast core_clk to fabric_clk crossing: 0 lines" $(BUILD)/clock_report_fails.log
	@echo "the clock report check failed on the bad report, as expected"

# Each fault planted in the small views must show as its own FAIL line, and
# the clean Liberty with buses must pass.
views-fails:
	@mkdir -p $(BUILD)
	python3 scripts/check_views.py tests/cases/views/evp.lef tests/cases/views/evp.v tests/cases/views/evp.def \
	    tests/cases/views/evp_good.lib tests/cases/views/evp_extra.lib tests/cases/views/evp_nocell.lib \
	    tests/cases/views/evp_missing.lib > $(BUILD)/views_fails.log 2>&1; test $$? -eq 1
	grep -q "^FAIL lef_size .*SIZE 40 x 32 um, die 40 x 30 um" $(BUILD)/views_fails.log
	grep -q "^FAIL lef_pins .*LEF lacks netlist ports: adc_data\[1\]$$" $(BUILD)/views_fails.log
	grep -q "^FAIL lef_supply .*off TopMetal1: VSS" $(BUILD)/views_fails.log
	grep -q "^FAIL lef_chip_layer .*TopMetal2" $(BUILD)/views_fails.log
	grep -q "^FAIL lef_obstruction .*TopMetal2, not on exactly Metal1" $(BUILD)/views_fails.log
	grep -q "^FAIL lef_obstruction .*under an obstruction: VSS, adc_data\[0\], adc_data\[2\], adc_data\[3\], adc_strobe" $(BUILD)/views_fails.log
	grep -q "^FAIL liberty_pins .*evp_extra.lib has pins that the netlist lacks: spare_out" $(BUILD)/views_fails.log
	grep -q "^FAIL liberty_pins .*evp_extra.lib gives pins another direction .*: m_axis_tready" $(BUILD)/views_fails.log
	grep -q "^FAIL read .*evp_nocell.lib: no cell evp" $(BUILD)/views_fails.log
	grep -q "^FAIL read .*evp_missing.lib: missing" $(BUILD)/views_fails.log
	grep -q "^PASS liberty_pins .*evp_good.lib: 10 signal pins" $(BUILD)/views_fails.log
	@echo "check_views failed on the bad views, as expected"

# The held-wire check of the metal-only ECO must fail on a held net that
# moved, a changed net left without wire and a cell that moved.
metal-check-fails:
	@mkdir -p $(BUILD)
	python3 scripts/def_held_check.py tests/cases/def_held/before.def tests/cases/def_held/routed.def tests/cases/def_held/changed.txt
	python3 scripts/def_held_check.py tests/cases/def_held/before.def tests/cases/def_held/moved.def tests/cases/def_held/changed.txt \
	    > $(BUILD)/def_held_fails.log 2>&1; test $$? -eq 1
	grep -q "^FAIL def_held_check: 1 held nets differ: held_a" $(BUILD)/def_held_fails.log
	grep -q "^FAIL def_held_check: 1 changed nets have no wiring: changed_c" $(BUILD)/def_held_fails.log
	grep -q "^FAIL def_held_check: the DEF differs outside its NETS section" $(BUILD)/def_held_fails.log
	@echo "def_held_check failed on the moved wire, the unrouted net and the moved cell, as expected"

# Release 1.3's outline, rows, macros and pins, the start of sign-off's
# frozen check in signoff/evp.toml for a base-layer release. It is written
# only from a DEF with release 1.3's checksum, which eco/release-1.3.sha256
# keeps apart from the release that the metal-only stage works on.
outline-start: $(ECO_DEF) eco/release-1.3.sha256 scripts/def_outline.py
	python3 scripts/def_outline.py --release 1.3 --checksum eco/release-1.3.sha256 $(ECO_DEF) flow/evp_1.3_outline.def

# The reduction must fail on a copy of its case with one byte changed, and
# on copies whose checksum matches but that lack the PINS section or hold a
# pin option it cannot parse, and write nothing then.
OUTLINE_CASE := tests/cases/def_outline
OUTLINE_BAD  := $(BUILD)/outline_bad
OUTLINE      := python3 scripts/def_outline.py --release case

outline-start-fails:
	rm -rf $(OUTLINE_BAD) && mkdir -p $(OUTLINE_BAD)
	$(OUTLINE) --checksum $(OUTLINE_CASE)/release.sha256 $(OUTLINE_CASE)/release.def $(OUTLINE_BAD)/good.def
	grep -q "^# SHA-256 $$(cut -c1-64 $(OUTLINE_CASE)/release.sha256)\.$$" $(OUTLINE_BAD)/good.def
	sed -e 's/^DESIGN evp ;$$/DESIGN evq ;/' $(OUTLINE_CASE)/release.def > $(OUTLINE_BAD)/changed.def
	test $$(cmp -l $(OUTLINE_CASE)/release.def $(OUTLINE_BAD)/changed.def | wc -l) -eq 1
	$(OUTLINE) --checksum $(OUTLINE_CASE)/release.sha256 $(OUTLINE_BAD)/changed.def $(OUTLINE_BAD)/changed_out.def \
	    > $(OUTLINE_BAD)/changed.log 2>&1; test $$? -eq 1
	grep -q "^FAIL def_outline: .*changed.def has SHA-256 [0-9a-f]*, not release case's " $(OUTLINE_BAD)/changed.log
	sed -e '/^PINS /,/^END PINS$$/d' $(OUTLINE_CASE)/release.def > $(OUTLINE_BAD)/no_pins.def
	sed -e 's/+ DIRECTION OUTPUT/+ DIRECTON OUTPUT/' $(OUTLINE_CASE)/release.def > $(OUTLINE_BAD)/unparsed.def
	for case in no_pins unparsed; do \
	    ! cmp -s $(OUTLINE_CASE)/release.def $(OUTLINE_BAD)/$$case.def || exit 1; \
	    (cd $(OUTLINE_BAD) && sha256sum $$case.def > $$case.sha256) || exit 1; \
	    $(OUTLINE) --checksum $(OUTLINE_BAD)/$$case.sha256 $(OUTLINE_BAD)/$$case.def $(OUTLINE_BAD)/$${case}_out.def \
	        > $(OUTLINE_BAD)/$$case.log 2>&1; test $$? -eq 1 || exit 1; \
	done
	grep -q "^FAIL def_outline: .*no_pins.def: no PINS section$$" $(OUTLINE_BAD)/no_pins.log
	grep -q "^FAIL def_outline: .*unparsed.def:[0-9]*: pin m_axis_tvalid: '+ DIRECTON' is not understood$$" $(OUTLINE_BAD)/unparsed.log
	test ! -e $(OUTLINE_BAD)/changed_out.def -a ! -e $(OUTLINE_BAD)/no_pins_out.def -a ! -e $(OUTLINE_BAD)/unparsed_out.def
	@echo "def_outline failed on the changed byte, the missing PINS section and the unparsed pin option, as expected"

# what CI runs on every landing
ci: installed-tools model-check review-bench review-bench-fails mbist-bench mbist-bench-fails regs-bench regs-bench-fails metal-check-fails counter-proof counter-proof-fails function area-breakdown-fails check-floor-fails check-route-fails gating-fails power-fails signoff-power-fails reset-state reset-state-fails \
    views-fails clock-report-fails outline-start-fails \
    place timing check-floor check-design check-design-fails gating early scan scan-fails \
    eco check-eco equivalence-eco

# The design review's case rerun and the self-test's whole test and fault
# runs on the finished netlist, with synthesis's cell models as the power
# runs take them
NETLIST_MBIST_RUNS := march stuck0_48 stuck1_48 stuck0_64 stuck1_64 stuck0_32 stuck1_32 transition decoder \
                      coupling_bits coupling_words order

netlist-bench: $(ECO_NETLIST) $(CELL_MODELS)
	@mkdir -p $(BUILD)/netlist_bench
	$(POWER_SIM) --top evp_tb tb/evp_tb.sv $(ECO_NETLIST) +test=rerun > $(BUILD)/netlist_bench/rerun.log 2>&1 \
	    || { tail -5 $(BUILD)/netlist_bench/rerun.log; exit 1; }
	tail -1 $(BUILD)/netlist_bench/rerun.log | grep -q "^BENCH PASS"
	@for run in $(NETLIST_MBIST_RUNS); do \
	    $(POWER_SIM) --top evp_mbist_tb tb/evp_sram_tap.sv tb/evp_mbist_tb.sv $(ECO_NETLIST) +test=$$run \
	        > $(BUILD)/netlist_bench/$$run.log 2>&1 && tail -1 $(BUILD)/netlist_bench/$$run.log | grep -q "^BENCH PASS" \
	        || { echo "FAIL $$run on the finished netlist"; tail -5 $(BUILD)/netlist_bench/$$run.log; exit 1; }; \
	    echo "PASS $$run on the finished netlist"; \
	done

# share of gated flops on the finished netlist
gating-final: $(ECO_NETLIST)
	python3 scripts/gated_share.py $(ECO_NETLIST)

# The whole sign-off on the finished layout, then the project's own checks:
# routed timing and DRC, gated flops and scan shift on the finished netlist,
# the four-state reset, band utilization, clock insertion delay and skew,
# the hand-off views, and power at three loads.
SIGNOFF_FLAGS ?=
signoff: eco
	signoff run signoff/evp.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff
	$(MAKE) --no-print-directory check-eco check-floor gating-final reset-state bands clock-report views power-cts \
	    signoff-power-ratios netlist-bench
	$(MAKE) --no-print-directory scan SCAN_NETLIST=$(ECO_NETLIST)
