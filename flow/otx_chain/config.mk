# ============================================================================
# config.mk    Layout settings of the chain partition
# ============================================================================

FLOW_DIR               := $(dir $(DESIGN_CONFIG))
COMMON_DIR             := $(FLOW_DIR)../common

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export DESIGN_NAME      = otx_chain
export DESIGN_NICKNAME  = otx_chain
export PLATFORM         = asap7
export ASAP7_USE_VT     = LVT RVT SLVT
export CORNER           = WC
export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                          $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                          $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY  = fake.*
export SKIP_REPORT_METRICS = 1

# Both corners are timed and repaired. The memories have a typical view
# only, which stands in both corners.
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SLVT is held to a quarter of the instances, so timing repair sizes cells
# but never swaps their threshold.
export SKIP_VT_SWAP      = 1
export SKIP_CRIT_VT_SWAP = 1

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Core from (cell + macro area) / 0.54 of the first synthesis, on the site
# and row grid, with 1.08 um to the die edge for the pins (scripts/outline.tcl).
export DIE_AREA         = 0 0 130.464 137.160
export CORE_AREA        = 1.080 1.080 129.384 136.080
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M6
export MIN_CLK_ROUTING_LAYER = M4
export PRE_FLOORPLAN_TCL     = $(COMMON_DIR)/dont_use.tcl
export POST_FLOORPLAN_TCL    = $(COMMON_DIR)/scan_swap.tcl

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

export MACRO_PLACEMENT_TCL = $(FLOW_DIR)macro_place.tcl
export MACRO_PLACE_HALO    = 1.08 1.08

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

export PLACE_DENSITY      = 0.62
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

# The sym tree and the half tree are built from their own root nets
# (clock_roots.tcl), then delayed into their arrival windows at the slow
# corner, inside the chain 295 to 340 ps for sym and 310 to 380 ps for half
# (clock_windows.tcl). The targets are mean arrivals in ps as the placement
# estimate reads them. That estimate reads the routed trees later than
# extraction does, by about 41 ps on sym and 26 ps on half, so the targets
# stand that much above the window centres. The gated sym branches are small
# trees behind delay lines, which the estimate reads closer to extraction,
# so they land up to 20 ps later than the large ones. The sym target stands
# 10 ps lower to keep them inside the window.
export PRE_CTS_TCL            = $(FLOW_DIR)clock_roots.tcl
export POST_CTS_TCL           = $(FLOW_DIR)clock_windows.tcl
export CTS_ARGS               = -clk_nets {clk_sym_tree clk_half_tree} -max_skew 25
export CLOCK_TARGETS          = sym 348 half 371
export CLOCK_TOLERANCE        = 5

# Timing is repaired in the hook, once the constraints have been read again
# against the built tree, in functional and shift mode (modes.tcl).
export SKIP_CTS_REPAIR_TIMING = 1
export TREE_SDC_FILE          = $(SDC_FILE)
export SHIFT_SDC_FILE         = $(abspath $(FLOW_DIR)../../constraints/otx_chain.shift.sdc)

# Hold keeps 10 ps for flat timing at the top, which reads up to 6 ps worse
# inside the chain than the chain alone.
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 5

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Repair after global routing times both modes too.
export PRE_GLOBAL_ROUTE_TCL   = $(COMMON_DIR)/modes.tcl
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
export MODES_TCL              = $(COMMON_DIR)/modes.tcl
export EXTRACT_RULES          = $(PLATFORM_DIR)/rcx_patterns.rules
export EXTRACT_RC_TCL         = $(PLATFORM_DIR)/setRC.tcl

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Filler cells only, of each threshold flavor, since each fills its own
# implant. Decap cells placed after routing can break the spacing to wires
# already drawn, and the platform would add them to the list, so it is
# held as set here.
override export FILL_CELLS = $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))
