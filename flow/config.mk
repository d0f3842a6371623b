# ===========================================================================
# config.mk  OpenROAD flow settings for stromac
# ===========================================================================

BUILD ?= build
KIT_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM    = sky130_sram_2kbyte_1rw1r_32x512_8

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

export DESIGN_NAME     = stromac
export DESIGN_NICKNAME = stromac
export PLATFORM        = sky130hd

export SYNTH_NETLIST_FILES = $(BUILD)/synth/stromac.v
export SDC_FILE            = constraints/func.sdc
export ADDITIONAL_LEFS     = $(BUILD)/views/$(SRAM).lef
export ADDITIONAL_LIBS     = $(BUILD)/views/$(SRAM).lib

# The SRAM has a typical view only, so both corners read it.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(BUILD)/views/$(SRAM).lib
export FAST_LIB_FILES = $(KIT_LIB)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(BUILD)/views/$(SRAM).lib

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

export PRE_FLOORPLAN_TCL = flow/outline.tcl
export FOOTPRINT_TCL     = flow/floorplan.tcl
export TAPCELL_TCL       = flow/tapcell.tcl
export PDN_TCL           = flow/pdn.tcl

# The macros are placed by script, and the rows are cut around them. Any
# halo would make the macro placer put soft blockages over the channels,
# which hold the capture and write registers.
export MACRO_PLACE_HALO  = 0 0

# Synthesis buffers go before placement. Each tie cell already serves a
# group of scan flops, and a tie for every pin would add tens of thousands.
export REMOVE_ABC_BUFFERS     = 1
export SKIP_REPAIR_TIE_FANOUT = 1

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

# The hazard table's registers stand as arrays over the middle band through
# global placement. TABLE_ARRAY = 0 places the table freely.
export TABLE_ARRAY ?= 1

# With tree the descriptor section takes its entries in the leaf order of
# the read multiplexer, which left 4 edges over capacity before detailed
# routing where entry order left 15 (run table-tree). Its whole sign-off
# run failed on slew and a scan input without a buffer (run signoff-tree),
# so the default stays entry, the order of the signed-off layouts.
export TABLE_ORDER ?= entry

export PRE_GLOBAL_PLACE_TCL   = flow/place_pre.tcl
export POST_GLOBAL_PLACE_TCL  = flow/place_post.tcl
export PLACE_DENSITY          = 0.65
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

# signals on met1 to met4, met5 for the grid alone
export MIN_ROUTING_LAYER     = met1
export MIN_CLK_ROUTING_LAYER = met3
export MAX_ROUTING_LAYER     = met4

# ---------------------------------------------------------------------------
# Clock tree to final layout
# ---------------------------------------------------------------------------

include flow/route.mk

# ---------------------------------------------------------------------------
# Run
# ---------------------------------------------------------------------------

export NUM_CORES ?= 8
