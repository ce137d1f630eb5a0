# Top-level settings, by stage

export DESIGN_NAME = lyrebird_ceq
export PLATFORM = ihp-sg13g2
export MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist
export PARTITION = ceq_carrier
PARTITION_VIEWS = $(PROJECT_ROOT)/build/ceq_carrier/views

# Synthesis
# The partition comes in as a cell of its own Liberty view, so its RTL is not read.
TOP_RTL ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))
export VERILOG_FILES = $(TOP_RTL) \
    $(PROJECT_ROOT)/rtl/common/ceq_clock_gate.sv \
    $(PROJECT_ROOT)/rtl/common/ceq_reset_sync.sv \
    $(PROJECT_ROOT)/rtl/common/ceq_sync.sv \
    $(PROJECT_ROOT)/rtl/common/ceq_sram_256x64.sv
export SDC_FILE = $(PROJECT_ROOT)/constraints/lyrebird_ceq.sdc
export SYNTH_HDL_FRONTEND = slang
# The SDC sets its period by mode, which the platform's scan of the file can't read
export ABC_CLOCK_PERIOD_IN_PS = 8477
export ABC_AREA = 1
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PROJECT_ROOT)/build/views/$(macro)_typ_1p20V_25C.lib) \
    $(PARTITION_VIEWS)/ceq_carrier_typ.lib
export ADDITIONAL_TYP_LIBS = $(ADDITIONAL_LIBS)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(MACROS),$(PROJECT_ROOT)/build/views/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(MACROS),$(PROJECT_ROOT)/build/views/$(macro)_fast_1p32V_m55C.lib)

# Partition views, from its own placed database
export BLOCK_LEFS = $(PARTITION_VIEWS)/ceq_carrier.lef
export BLOCK_SLOW_LIBS = $(PARTITION_VIEWS)/ceq_carrier_slow.lib
export BLOCK_FAST_LIBS = $(PARTITION_VIEWS)/ceq_carrier_fast.lib

# Floorplan
export REMOVE_ABC_BUFFERS = 1
export EDGE_MARGIN = 30.0
export BAND_HEIGHT = 300.0
export SPINE_WIDTH = 60.0
export NORTH_GAP = 24.96
export MACRO_GAP = 20.16
export MACRO_HALO = 4.8
export RETIMER_CLEARANCE = 5.04

# Power grid
export RAIL_WIDTH = 0.44
export BAND_STRAP_WIDTH = 8.0
export BAND_STRAP_PITCH = 50.4
export DIE_STRAP_WIDTH = 10.0
export DIE_STRAP_PITCH = 50.4
export RING_WIDTH = 12.0
export RING_SPACING = 2.0
export TAP_LENGTH = 100.0
export MACRO_STRAP_WIDTH = 2.0
export MACRO_STRAP_PITCH = 12.0
export MACRO_STRAP_OFFSET = 2.0

# Placement
export PLACE_DENSITY = 0.50
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export LAYER_ADJUSTMENT = 0.3
export SETUP_REPAIR = 1
