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
MEMORY_LIBS             = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                          $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export ADDITIONAL_LIBS  = $(MEMORY_LIBS) $(abspath $(CHAIN_VIEWS))/otx_chain_slow.lib
export ADDITIONAL_GDS   = $(abspath $(FLOW_DIR)../../build/otx_chain/6_final.gds)
export GDS_ALLOW_EMPTY  = fake.*
export SKIP_REPORT_METRICS = 1

# Both corners are timed and repaired, each with the chains' own view. The
# memories have a typical view only, which stands in both corners.
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(abspath $(CHAIN_VIEWS))/otx_chain_fast.lib

# SLVT is held to a quarter of the instances, so timing repair sizes cells
# but never swaps their threshold.
export SKIP_VT_SWAP      = 1
export SKIP_CRIT_VT_SWAP = 1

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Three times as tall as wide: four chains and three channels of at least
# 8 um on the east, the top's own logic in the west column
# (scripts/outline.tcl). East of the chains a strip of rows holds the east
# buses' port buffers.
export DIE_AREA         = 0 0 193.860 581.580
export CORE_AREA        = 4.320 4.320 192.780 577.260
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

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The chains' clock pins hang on a balanced trunk of their own, which the
# tree builder leaves alone, and the top's own registers get trees from
# their root nets (clock_roots.tcl). Each is then delayed into its window
# (clock_windows.tcl). Targets are mean arrivals in ps at the slow corner as
# the placement estimate reads them. The clock report of the routed top
# (make clock-report-flinders_otx) reads the trunk 65 ps earlier, half
# 20 ps earlier and quarter 10 ps later, so those targets stand that far
# from the window centres of 250 ps (trunk) and 595 ps (half, quarter). The
# trunk's delay comes in whole buffers of 10 ps and more, and the chains' sym
# registers have only 5 ps between their window and the insertion limit, so
# the trunk aims 5 ps under its centre.
# The routed top reads the sym registers' mean some 10 ps under the sym
# target (558.2 ps for 568 in run R18, where the 26 registers of the ungated
# branch began at 540.3 ps, under the window's 545), so the sym target
# stands 10 ps over the window centre of 567 ps.
# With the readers' gates the ungated half tree keeps only 249 registers,
# and the coefficient memories' read registers on it land some 33 ps after
# the domain's mean, so the half target stands 15 ps lower to keep them
# inside the window.
export PRE_CTS_TCL            = $(FLOW_DIR)clock_roots.tcl
export POST_CTS_TCL           = $(FLOW_DIR)clock_windows.tcl
export CTS_ARGS               = -clk_nets {clk_sym_tree clk_half_tree clk_quarter_tree clk_fabric_tree} \
                                -max_skew 25
export CLOCK_TARGETS          = trunk 310 sym 578 half 600 quarter 585
export CLOCK_TOLERANCE        = 5

export SKIP_CTS_REPAIR_TIMING = 1
export TREE_SDC_FILE          = $(SDC_FILE)
export SHIFT_SDC_FILE         = $(abspath $(FLOW_DIR)../../constraints/flinders_otx.shift.sdc)
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 15

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)modes.tcl
export GLOBAL_ROUTE_ARGS      = -congestion_iterations 30 -verbose

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

export DETAILED_ROUTE_END_ITERATION = 64

# Setup and hold are repaired once more on the routed wires, extracted as
# the sign-off extracts them, in both modes (routed_repair.tcl). On these
# wires the paths compared with the sign-off agreed within 1 ps, and setup
# keeps a margin of 5 ps there.
export POST_DETAIL_ROUTE_TCL  = $(COMMON_DIR)/routed_repair.tcl
export ROUTED_SETUP_MARGIN    = 5
export ROUTED_HOLD_MARGIN     = $(HOLD_SLACK_MARGIN)
export ROUTED_SLEW_MARGIN     = $(SLEW_MARGIN)
export ROUTED_CAP_MARGIN      = $(CAP_MARGIN)
export MODES_TCL              = $(FLOW_DIR)modes.tcl
export EXTRACT_RULES          = $(PLATFORM_DIR)/rcx_patterns.rules
export EXTRACT_RC_TCL         = $(PLATFORM_DIR)/setRC.tcl

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

override export FILL_CELLS = $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))

# ----------------------------------------------------------------------------
# Final
# ----------------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, which stops the final drop
# estimate, so they get the extraction rules' values first.
export PRE_FINAL_REPORT_TCL   = $(FLOW_DIR)final_rc.tcl
