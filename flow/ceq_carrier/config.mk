# Carrier partition settings, by stage

export DESIGN_NAME = ceq_carrier
export PLATFORM = ihp-sg13g2
export MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist

# Synthesis
CARRIER_RTL ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/carrier/*.sv))
export VERILOG_FILES = $(CARRIER_RTL) \
    $(PROJECT_ROOT)/rtl/common/ceq_clock_gate.sv \
    $(PROJECT_ROOT)/rtl/common/ceq_reset_sync.sv \
    $(PROJECT_ROOT)/rtl/common/ceq_sync.sv \
    $(PROJECT_ROOT)/rtl/common/ceq_sram_512x64.sv \
    $(PROJECT_ROOT)/rtl/common/ceq_sram_64x64.sv
export SDC_FILE = $(PROJECT_ROOT)/constraints/ceq_carrier.sdc
export SYNTH_HDL_FRONTEND = slang
# The SDC sets its period by mode, which the platform's scan of the file can't read
export ABC_CLOCK_PERIOD_IN_PS = 8477
export ABC_AREA = 1
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PROJECT_ROOT)/build/views/$(macro)_typ_1p20V_25C.lib)
export ADDITIONAL_TYP_LIBS = $(ADDITIONAL_LIBS)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(MACROS),$(PROJECT_ROOT)/build/views/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(MACROS),$(PROJECT_ROOT)/build/views/$(macro)_fast_1p32V_m55C.lib)

# Floorplan
export REMOVE_ABC_BUFFERS = 1
export CORE_UTILIZATION = 0.52
export CORE_WIDTH = 1650.24
export CORE_INSET_X = 0.96
export CORE_INSET_Y = 1.26
export MACRO_GAP = 20.16
export MACRO_HALO = 4.8
export MACRO_PIN_HALO = 12.6
export PIN_LAYERS = Metal2 Metal4
export SCAN_SEGMENTS = 16

# Power grid
export RAIL_WIDTH = 0.44
export STRAP_WIDTH = 8.0
export STRAP_PITCH = 50.4
export STRAP_OFFSET = 10.0
export MACRO_STRAP_WIDTH = 2.0
export MACRO_STRAP_PITCH = 12.0
export MACRO_STRAP_OFFSET = 2.0

# Placement
export PLACE_DENSITY = 0.60
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export LAYER_ADJUSTMENT = 0.3
export SETUP_REPAIR = 1
