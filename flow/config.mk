# ==============================================================================
# config.mk                             Implementation settings by flow stage
# ==============================================================================

ifndef SLOE_ROOT
SLOE_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/..)
endif
export SLOE_ROOT

# ==============================================================================
# Design and kit
# ==============================================================================

export DESIGN_NAME     = sloe_pxp
export DESIGN_NICKNAME = sloe_pxp
export PLATFORM        = ihp-sg13g2

SLOE_RTL ?= $(sort $(wildcard $(SLOE_ROOT)/rtl/*.sv))
export VERILOG_FILES = $(SLOE_RTL)
export SDC_FILE      = $(SLOE_ROOT)/constraints/sloe_pxp_func.sdc
export SLOE_SDC      = $(SDC_FILE)

# The flow reads the functional SDC with both test pins free; see there.
export SLOE_FLOW = 1

SRAM_DIR    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

export ADDITIONAL_LEFS      = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS       = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS      = $(ADDITIONAL_TYP_LIBS)

export CORNERS = slow fast

# Estimates use layer values fitted to the sign-off extraction. Repair aims
# 0.15 ns above zero setup slack and 20 % below the slew and capacitance
# limits, for the coupling between nets that no layer value carries.
export LAYER_PARASITICS_FILE = $(SLOE_ROOT)/flow/layer_rc.tcl
export SETUP_SLACK_MARGIN    = 0.15
export SLEW_MARGIN           = 20
export CAP_MARGIN            = 20

# The pin script runs as ORFS's footprint script, which would otherwise load
# the kit's pad views as well.
export LOAD_ADDITIONAL_FILES = 0

# ==============================================================================
# Synthesis
# ==============================================================================

export SYNTH_HDL_FRONTEND    = slang
export ABC_AREA              = 1
export SYNTH_MEMORY_MAX_BITS = 16384

# Register names as in the RTL, for the sign-off rtl check. Arrays are mapped
# to flops before synthesis, and the fill engine's state keeps its encoding.
export SYNTH_CANONICALIZE_TCL = $(SLOE_ROOT)/flow/keep_names.tcl
export SYNTH_ARGS             = -nofsm

# ==============================================================================
# Floorplan
# ==============================================================================

# Core size from the first synthesis count at 52 % utilization and 1.6 to 1,
# derived in the floorplan section of the plan. Whole sites and whole rows.
SLOE_CORE_WIDTH  ?= 2774.40
SLOE_CORE_HEIGHT ?= 1735.02
SLOE_DIE_MARGIN   = 30.24

export DIE_AREA  = 0 0 $(shell echo "$(SLOE_CORE_WIDTH) $(SLOE_CORE_HEIGHT) $(SLOE_DIE_MARGIN)" | awk '{printf "%.2f %.2f", $$1 + 2 * $$3, $$2 + 2 * $$3}')
export CORE_AREA = $(SLOE_DIE_MARGIN) $(SLOE_DIE_MARGIN) $(shell echo "$(SLOE_CORE_WIDTH) $(SLOE_CORE_HEIGHT) $(SLOE_DIE_MARGIN)" | awk '{printf "%.2f %.2f", $$1 + $$3, $$2 + $$3}')

# ABC's buffers are half of the synthesized cells. They are removed at the
# floorplan, and placement buffers what it needs.
export REMOVE_ABC_BUFFERS = 1

export MAKE_TRACKS         = $(SLOE_ROOT)/flow/tracks.tcl
export FASTROUTE_TCL       = $(SLOE_ROOT)/flow/fastroute.tcl
export FOOTPRINT_TCL       = $(SLOE_ROOT)/flow/pins.tcl
export PRE_FLOORPLAN_TCL   = $(SLOE_ROOT)/flow/provisions.tcl
export POST_FLOORPLAN_TCL  = $(SLOE_ROOT)/flow/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(SLOE_ROOT)/flow/macros.tcl
export MACRO_PLACE_HALO    = 20 20
export TAPCELL_TCL         = $(SLOE_ROOT)/flow/rows.tcl
export POST_TAPCELL_TCL    = $(SLOE_ROOT)/flow/spares.tcl
export PDN_TCL             = $(SLOE_ROOT)/flow/pdn.tcl

# Longest pitch of the spare clusters along a line. The tree and the repairs
# add about 15 % of cell area after placement, so the spares start near 3.7 %.
export SLOE_SPARE_PITCH = 110

# ==============================================================================
# Placement
# ==============================================================================

# Timing-driven global placement keeps the tag compare's cone and the
# address units together. From run 016's floorplan it gave +0.002 ns of setup
# before the net buffering (-0.807 ns without), -0.50 ns at the end of global
# routing (-1.35 ns) and a 20-minute global-route stage (48), for the same
# placement time.
export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(SLOE_ROOT)/flow/scan_stitch.tcl
export PRE_RESIZE_TCL         = $(SLOE_ROOT)/flow/resize.tcl
export POST_DETAIL_PLACE_TCL  = $(SLOE_ROOT)/flow/place_repair.tcl

# ==============================================================================
# Clock tree
# ==============================================================================

# clk and mclk each get a tree of equal stages built in the hook before the
# stock step (flow/cts_tree.tcl), so the stock tree builder is not run. A
# unit is a clock gate, or a matching buffer, over the registers within
# 250 um of one band between macro rows, and its leaves split them eight to a
# buffer.
export SLOE_UNIT_SPAN         = 250
export SLOE_LEAF_SPAN         = 0
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(SLOE_ROOT)/flow/cts_prepare.tcl
export POST_CTS_TCL           = $(SLOE_ROOT)/flow/cts.tcl
export HOLD_SLACK_MARGIN      = 0.05

# ==============================================================================
# Routing
# ==============================================================================

export MIN_ROUTING_LAYER    = Metal2
export MAX_ROUTING_LAYER    = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(SLOE_ROOT)/flow/route_prepare.tcl

# Slew, capacitance, setup and hold are repaired on the global routes, since
# the first routed run left long nets that placement had sized for shorter
# wires. Only the stock stage can do it: the estimator refuses a repair in the
# stage's POST hook (EST-0104, inconsistent parasitics state). Buffers that it
# adds get their supplies in the hook.
export SKIP_INCREMENTAL_REPAIR = 0
export POST_GLOBAL_ROUTE_TCL   = $(SLOE_ROOT)/flow/supplies.tcl

# Nothing runs between detailed routing and the fill cells. The routed design
# is repaired afterwards, in rounds on the final database (Routed repair
# below). A repair hooked in here on run 013's routed database rewired 5,242
# nets, 4,379 of them only for the extended ends of their wires, and setup
# went from -1.648 to -3.220 ns once extracted again.
export PRE_FILLCELL_TCL =

# Plain fill only, no decap cells
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# ==============================================================================
# Routed repair
# ==============================================================================

# Each round reads the final database of the previous variant with sign-off's
# extraction of it, repairs only the nets, paths and endpoints that fail, and
# reroutes only what it changed (flow/route_eco.tcl). Rounds stop when one
# gains nothing (flow/route_eco.sh). The rounds see the slow and fast corners
# only, and the hold margin covers the typical one.
export SLOE_ECO_HOLD_MARGIN = 0.03
