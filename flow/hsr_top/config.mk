export PROJECT_ROOT    ?= $(realpath $(dir $(DESIGN_CONFIG))/../..)

export DESIGN_NAME      = hsr_top
export DESIGN_NICKNAME  = hsr_top
export PLATFORM         = asap7

# hsr_tile is read from its own views, so its RTL stays out
TILE_RTL                = hsr_tile.sv hsr_tile_in.sv hsr_tile_drain.sv hsr_evaluator.sv
export VERILOG_FILES   ?= $(filter-out $(addprefix $(PROJECT_ROOT)/rtl/,$(TILE_RTL)), \
                            $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export SDC_FILE         = $(PROJECT_ROOT)/constraints/hsr_top_func.sdc
export SYNTH_HDL_FRONTEND = slang

# SYNTHESIS
export CORNER           = WC
export ASAP7_USE_VT     = LVT RVT SLVT
export ADDER_MAP_FILE   =
export SYNTH_ARGS       = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_CLOCK_PERIOD_IN_PS = 888.9

# MACROS
export TILE_VIEWS      ?= $(PROJECT_ROOT)/build/hsr_top/views
export ADDITIONAL_LEFS  = $(TILE_VIEWS)/hsr_tile.lef \
                          $(PLATFORM_DIR)/lef/fakeram7_256x34.lef
export ADDITIONAL_LIBS  = $(TILE_VIEWS)/hsr_tile_ss.lib \
                          $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
