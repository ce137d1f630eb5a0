# Top-level settings, by stage

export DESIGN_NAME = lyrebird_ceq
export PLATFORM = ihp-sg13g2
export MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist
PARTITION_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
export PARTITION = ceq_carrier
PARTITION_VIEWS = $(PROJECT_ROOT)/build/ceq_carrier/views

# Synthesis
# The partition is read as a black box from its RTL, so that the top's netlist
# doesn't wait for the partition's layout.
TOP_RTL ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))
export SYNTH_BLACKBOXES = $(PARTITION)
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/lyrebird_ceq/synth_blackbox.tcl
export VERILOG_FILES = $(TOP_RTL) \
    $(sort $(wildcard $(PROJECT_ROOT)/rtl/carrier/*.sv)) \
    $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/lyrebird_ceq.sdc
export SYNTH_HDL_FRONTEND = slang
# The SDC sets its period by mode, which the platform's scan of the file can't read
export ABC_CLOCK_PERIOD_IN_PS = 8477
export ABC_AREA = 1
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
# The partition's memories are known to synthesis only by name
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS) $(PARTITION_MACROS),$(PROJECT_ROOT)/build/views/$(macro)_typ_1p20V_25C.lib)
export ADDITIONAL_TYP_LIBS = $(ADDITIONAL_LIBS)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(MACROS),$(PROJECT_ROOT)/build/views/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(MACROS),$(PROJECT_ROOT)/build/views/$(macro)_fast_1p32V_m55C.lib)

# Partition views, from its routed database
export BLOCK_LEFS = $(PARTITION_VIEWS)/ceq_carrier.lef
export BLOCK_SLOW_LIBS = $(PARTITION_VIEWS)/ceq_carrier_slow.lib
export BLOCK_TYP_LIBS = $(PARTITION_VIEWS)/ceq_carrier_typ.lib
export BLOCK_FAST_LIBS = $(PARTITION_VIEWS)/ceq_carrier_fast.lib

# Floorplan
# Die about 1.6:1 round four partitions of the frozen outline: a spine of
# 499.68 um between the columns and a band of 199.92 um between the rows give
# 3,864.48 x 2,457.84 um (1.572:1, 9.498 mm2). The band holds the input path
# in its west half and the retimer pair in its east half. At 170.10 um the
# 46 um channel under the pair overflowed at global route (1,850 after three
# iterations, all in the band's east half), so the band takes what the area
# goal leaves at this aspect.
export REMOVE_ABC_BUFFERS = 1
export EDGE_MARGIN = 30.0
export BAND_HEIGHT = 199.92
export SPINE_WIDTH = 499.68
# The retimer pair stands two halos apart, so that no row is left between them
export MACRO_GAP = 9.6
export MACRO_HALO = 4.8
export RETIMER_CLEARANCE = 4.8
export PIN_KEEPOUT = 10.0
export PIN_KEEPOUT_SIDE = 5.0

# Power grid
export RAIL_WIDTH = 0.44
export BAND_STRAP_WIDTH = 8.0
export BAND_STRAP_PITCH = 50.4
# Centres at 30.24 + 10.96 = 41.2 um, on the west partitions' first VDD strap
export BAND_STRAP_OFFSET = 10.96
export DIE_STRAP_WIDTH = 10.0
export DIE_STRAP_PITCH = 50.4
# Ring: 2 um off the core, two 10.5 um rings 5 um apart, 2 um inside the die
# edge. TopMetal2 lines wider than 5 um beside each other over more than
# 50 um must stand 5 um apart (the kit's rule TM2.bR), and the ring's north
# and south sides are such lines over the whole die width.
export RING_WIDTH = 10.5
export RING_SPACING = 5.0
export RING_OFFSET = 2.0
export TAP_LENGTH = 100.0
export MACRO_STRAP_WIDTH = 2.0
export MACRO_STRAP_PITCH = 12.0
export MACRO_STRAP_OFFSET = 2.0
# One band strap width and 2 um beyond the macros
export MACRO_GRID_HALO = 10.0

# Placement
# The spine offers far more room than the top's cells need. At 0.50 the
# despreader spread over it and its ring update missed by 0.6 ns after the
# tree, at 0.70 it met.
export PLACE_DENSITY = 0.70
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export LAYER_ADJUSTMENT = 0.3
export SETUP_REPAIR = 1

# Clock tree
# IHP's fanout limit of 8 holds on clock nets too
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 80
export CTS_BUF_DISTANCE = 100
export CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_ROOT_BUF = sg13g2_buf_16
# Leaves drive at most 8 sinks within 80 um, which a buf_4 does at a third of a buf_16's area
export CTS_SINK_BUF = sg13g2_buf_4
export SRAM_CLOCK_LEAD = 0.5
export SRAM_CLOCK_BUF = sg13g2_buf_8
export SRAM_CLOCK_REACH = 400
# The despreader rings clock late by RING_CLOCK_LAG (useful skew, after the tree)
export RING_CLOCK_LAG = 0.6
export RING_CLOCK_BUF = sg13g2_buf_8
export SETUP_MARGIN = 0.05
export HOLD_MARGIN = 0.03

# Global route
# The channel under the retimer pair carries both macros' data pins and the
# output stage. With 15% taken off Metal2 and Metal3 its crowded cells sent
# one input-stage net 2.2 mm round the south-east partition (-5.16 ns after
# repair). With 5% off every layer global routing converged in 14 s and
# repair met setup.
export ROUTE_LAYER_ADJUSTMENTS = Metal2 0.05 Metal3 0.05 Metal4 0.05 Metal5 0.05 TopMetal1 0.05
export ANTENNA_CELL = sg13g2_antennanp
export ANTENNA_ITERATIONS = 5
# Each repair keeps 30% off the ratio, because every later round costs the top
# another incremental route, and a margin of 10 left four nets over the ratio
# after the repair round's reroute
export ANTENNA_MARGIN = 30
# A retimer SRAM input tied off by a tie cell this close needs no diode
export TIE_DIODE_REACH = 20.0

# Detailed route
export DETAILED_ROUTE_END_ITERATION = 64

# Fill
# No decap cells, because their Metal1 breaks spacing to routed wires
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
