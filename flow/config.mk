# -----------------------------------------------------------------------------
# config.mk : layout flow settings of the cache slice
# -----------------------------------------------------------------------------

export RMC_ROOT        := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export RMC_FLOW        := $(RMC_ROOT)/flow

# =============================================================================
# Design
# =============================================================================

export DESIGN_NAME     = rmc_slice
export DESIGN_NICKNAME = rmc_slice
export PLATFORM        = asap7
export SDC_FILE        = $(RMC_ROOT)/constraints/func.sdc

# The flow leaves scan_en and scan_mode free (see the constraints).
export RMC_TEST_PINS_FREE = 1

# =============================================================================
# Libraries and corners
# =============================================================================

export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export CORNERS         = slow fast

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# =============================================================================
# Floorplan
# =============================================================================

export CORE_UTILIZATION   = 53
export CORE_ASPECT_RATIO  = 0.625
# outline frozen at release 1.0's RTL freeze (core width and height, um)
export RMC_FROZEN_CORE    = 270.54 168.48
export CORE_MARGIN        = 2
export PRE_FLOORPLAN_TCL  = $(RMC_FLOW)/outline.tcl
export POST_FLOORPLAN_TCL = $(RMC_FLOW)/scan_swap.tcl

# macros, rows and halos
export MACRO_PLACEMENT_TCL = $(RMC_FLOW)/macros.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export TAPCELL_TCL         = $(RMC_FLOW)/taps.tcl

# power grid
export PDN_TCL             = $(RMC_FLOW)/pdn.tcl
export POST_PDN_TCL        = $(RMC_FLOW)/check_grid.tcl

# =============================================================================
# Pins
# =============================================================================

export IO_PLACER_H         = M4
export IO_PLACER_V         = M5
export PRE_IO_PLACEMENT_TCL = $(RMC_FLOW)/pins.tcl
export POST_IO_PLACEMENT_TCL = $(RMC_FLOW)/frozen_pins.tcl

# =============================================================================
# Port cells
# =============================================================================

# Every data port gets one fixed cell at its pin before global placement,
# and each reset pin a strong buffer, so the stock port buffering is off.
# The clock pins get none, and the forwarded clock keeps its own buffer.
# The reach is the greatest Manhattan distance from a pin to its
# port cell, which the floorplan check reads from here.
export DONT_BUFFER_PORTS    = 1
export PRE_GLOBAL_PLACE_TCL = $(RMC_FLOW)/port_cells.tcl
export RMC_PORT_CELL        = BUFx2_ASAP7_75t_R
export RMC_RESET_CELL       = BUFx24_ASAP7_75t_R
export RMC_PORT_CELL_REACH  = 20
export RMC_CLOCK_PORTS      = clk_core clk_host clk_scan
export RMC_FORWARDED_CLOCK  = cfg_aclk
export RMC_RESET_PORTS      = rst_core_n rst_host_n rst_cfg_n
# the cfg reset synchronizer and the gates of the outputs that it clears
# sit below the north port cells
export RMC_RESET_AT_PIN     = rst_cfg_n
export RMC_RESET_AT_PIN_OUTPUTS = cfg_*
# the cfg unit stays at the gap's mouth below them
export RMC_UNIT_AT_GAP      = u_cfg_regs

# =============================================================================
# Placement
# =============================================================================

export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7
export GPL_TIMING_DRIVEN   = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY       = 0.60

# The spare groups of the RTL are moved to their units and the scan chains
# stitched after the first placement, which has no pins yet, and the groups
# are fixed after the second.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(RMC_FLOW)/spare_cells.tcl
export POST_GLOBAL_PLACE_TCL         = $(RMC_FLOW)/spare_place.tcl
export POST_RESIZE_TCL               = $(RMC_FLOW)/repair_place.tcl
export POST_DETAIL_PLACE_TCL         = $(RMC_FLOW)/check_place.tcl

# =============================================================================
# Clock tree and later stages
# =============================================================================

include $(RMC_FLOW)/late.mk
