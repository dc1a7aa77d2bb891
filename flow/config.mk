# Flow settings for evp on IHP SG13G2

export DESIGN_NAME     = evp
export DESIGN_NICKNAME = evp
export PLATFORM        = ihp-sg13g2

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
SRAM_DIR    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS       := RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

# netlist and constraints
export SYNTH_NETLIST_FILES ?= $(NETLIST)
export UNIT_MAP            ?= $(dir $(NETLIST))units.tsv
export SDC_FILE             = $(PROJECT_DIR)/constraints/evp_func.sdc

# memories, in every corner
export ADDITIONAL_LEFS      = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_GDS       = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export CORNERS              = slow fast

# The design instantiates the scan clock gate, which the platform bars.
override export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# floorplan: the outline frozen with the RTL, then pins, macros, bands and grid
export PRE_FLOORPLAN_TCL   = $(PROJECT_DIR)/flow/floorplan.tcl
export FOOTPRINT_TCL       = $(PROJECT_DIR)/flow/pins.tcl
export POST_FLOORPLAN_TCL  = $(PROJECT_DIR)/flow/start_area.tcl
export LOAD_ADDITIONAL_FILES = 0
export MAKE_TRACKS         = $(PROJECT_DIR)/flow/tracks.tcl
export FASTROUTE_TCL       = $(PROJECT_DIR)/flow/fastroute.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros.tcl
# Halos are drawn by the macro script, open on the pin edges.
export MACRO_PLACE_HALO    = 0 0
export POST_MACRO_PLACE_TCL = $(PROJECT_DIR)/flow/bands.tcl
export TAPCELL_TCL         = $(PROJECT_DIR)/flow/rows.tcl
export PDN_TCL             = $(PROJECT_DIR)/flow/pdn.tcl
# The outline was sized at RTL freeze as a 3:2 die at 62 % starting
# utilization, and it holds since: the front end's change for partial-load
# power starts at 64 % in it.
export DIE_WIDTH           = 2545.92
export DIE_HEIGHT          = 1697.22
export MIN_ROUTING_LAYER   = Metal2
export MAX_ROUTING_LAYER   = Metal5
export REMOVE_ABC_BUFFERS  = 1
# tie cells are shared in flow/ties.tcl
export SKIP_REPAIR_TIE_FANOUT = 1

# Wire values of the estimates, which also put the kit's cut resistances
# into the database for the router's extraction
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/wire_rc.tcl

# Repair keeps a fifth of each capacitance limit in hand: on estimated
# wires one register output was left at 309 fF against 300 after routing.
export CAP_MARGIN          = 20

# placement
export PLACE_DENSITY       = 0.70
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN   = 1
export TNS_END_PERCENT     = 100
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/global_place_post.tcl

# stock stage reports off, to save time
export SKIP_REPORT_METRICS = 1

# later stages, each in its own file so that a change restarts only that stage
include $(PROJECT_DIR)/flow/cts.mk
include $(PROJECT_DIR)/flow/route.mk
