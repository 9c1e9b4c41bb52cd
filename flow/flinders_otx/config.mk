# ============================================================================
# config.mk    Layout settings of the top level
# ============================================================================

FLOW_DIR               := $(dir $(DESIGN_CONFIG))
COMMON_DIR             := $(FLOW_DIR)../common
CHAIN_VIEWS            := $(FLOW_DIR)../../build/otx_chain/abstract

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export DESIGN_NAME      = flinders_otx
export DESIGN_NICKNAME  = flinders_otx
export PLATFORM         = asap7
export ASAP7_USE_VT     = LVT RVT SLVT
export CORNER           = WC
export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                          $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                          $(abspath $(CHAIN_VIEWS))/otx_chain.lef
export ADDITIONAL_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                          $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                          $(abspath $(CHAIN_VIEWS))/otx_chain_slow.lib
export GDS_ALLOW_EMPTY  = fake.*
export SKIP_REPORT_METRICS = 1

# SLVT is held to a quarter of the instances, so timing repair sizes cells
# but never swaps their threshold.
export SKIP_VT_SWAP      = 1
export SKIP_CRIT_VT_SWAP = 1

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Three times as tall as wide: four chains and three channels of at least
# 8 um on the east, the top's own logic in the west column
# (scripts/outline.tcl).
export DIE_AREA         = 0 0 193.860 581.580
export CORE_AREA        = 4.320 4.320 189.540 577.260
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4
export PRE_FLOORPLAN_TCL     = $(COMMON_DIR)/dont_use.tcl
export POST_FLOORPLAN_TCL    = $(COMMON_DIR)/scan_swap.tcl

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

export MACRO_PLACEMENT_TCL = $(FLOW_DIR)macro_place.tcl
export MACRO_PLACE_HALO    = 2.16 2.16

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

export TAPCELL_TCL       = $(COMMON_DIR)/tapcell.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

export PDN_TCL = $(FLOW_DIR)pdn.tcl

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)scan.tcl

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)pins.tcl
export IO_PLACER_H          = M4
export IO_PLACER_V          = M5

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY      = 0.45
export GPL_TIMING_DRIVEN  = 1
export GPL_ROUTABILITY_DRIVEN = 1

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

export CAP_MARGIN         = 10
export SLEW_MARGIN        = 10

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Setup is repaired at placement with ideal clocks, over every failing end.
export TNS_END_PERCENT    = 100
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(COMMON_DIR)/dont_use.tcl
