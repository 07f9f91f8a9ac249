export PROJECT_ROOT    ?= $(realpath $(dir $(DESIGN_CONFIG))/../..)

export DESIGN_NAME      = hsr_tile
export DESIGN_NICKNAME  = hsr_tile
export PLATFORM         = asap7

export VERILOG_FILES    = $(addprefix $(PROJECT_ROOT)/rtl/, \
                            hsr_pkg.sv hsr_clock_gate.sv hsr_evaluator.sv \
                            hsr_tile_in.sv hsr_tile_drain.sv hsr_tile.sv)
export SDC_FILE         = $(PROJECT_ROOT)/constraints/hsr_tile_flow.sdc
export SYNTH_HDL_FRONTEND = slang

# SYNTHESIS
export CORNER           = WC
export ASAP7_USE_VT     = LVT RVT SLVT
export ADDER_MAP_FILE   =
export SYNTH_ARGS       = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 888.9
# Keeps hsr_tile_in, hsr_tile_drain and each evaluator as its own module
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# FLOORPLAN
export TILE_UTILIZATION = 0.60
# Cell area that the clock tree and repair add after placement, as a share of the placed cells.
# Measured on the routed tile of commit 48f06c7: clock tree 236 um2, hold buffers on functional
# paths about 100 um2 and repair buffers 12 um2 on 6,172 um2 placed, 5.6%. Its 290 um2 of hold
# buffers on scan hops are left out, since the chains are now stitched by clock leaf after the
# tree (flow/common/scan.tcl).
export TILE_GROWTH      = 1.056
export TILE_ASPECT      = 1.4
export TILE_CORE_MARGIN = 1.08
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export WEST_PINS        = clk rst tile_id* beat_valid beat_data*
export EAST_PINS        = drain_valid drain_data* token
export SOUTH_PINS       = scan_en scan_in* scan_out*
export WEST_PIN_LAYER   = M4
export EAST_PIN_LAYER   = M4
export SOUTH_PIN_LAYER  = M3

# SCAN
export SCAN_CHAINS      = 4
export SCAN_BALANCE     = 0.05

# PLACEMENT
export PLACE_DENSITY    = 0.65
export PLACE_REPAIR_TIMING = 1

# REPAIR
# Hold margin beyond the uncertainty, at the clock tree and at global route. Flat timing read a
# scan hop inside tile 4 2.2 ps worse than the tile alone (-0.2 against +2.0 ps at FF): the tile's
# clock pin sees the top tree's slew there, not the SDC's driving cell. 10 ps leaves that
# difference and the few ps that sign-off reads below the flow's own estimate.
export HOLD_MARGIN      = 10

# ROUTING
export ROUTE_ADJUSTMENT    = 0.3
export ROUTE_ADJUSTMENT_M2 = 0.5
