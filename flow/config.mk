# Flow settings of ogd, by stage

# Design
DESIGN       = ogd
LANES       ?= 4
NUM_THREADS ?= 8

# Kit
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR      = $(PLATFORM_DIR)/lib/NLDM
TECH_LEF     = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS    = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS   = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
MACRO_LIBS   = $(LIB_DIR)/fakeram_256x64.lib

# Liberty of one corner and a list of threshold flavours
corner_libs = $(foreach vt,$(2),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)

SLOW_LIBS = $(call corner_libs,SS,L R SL) $(MACRO_LIBS)
FAST_LIBS = $(call corner_libs,FF,L R SL) $(MACRO_LIBS)

# Synthesis maps at the slow corner with LVT and RVT only, so that SLVT is left to timing repair.
SYNTH_LIBS        = $(call corner_libs,SS,L R)
SYNTH_FLOP_LIB    = $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
SYNTH_PERIOD_PS   = 1300
SYNTH_DRIVER      = BUFx2_ASAP7_75t_L
SYNTH_LOAD_FF     = 3.9
TIE_HIGH          = TIEHIx1_ASAP7_75t_L H
TIE_LOW           = TIELOx1_ASAP7_75t_L L
SYNTH_BUFFER      = BUFx2_ASAP7_75t_L A Y

# DFFHQx4 has no scan twin, so every flop is mapped to DFFHQN and swapped for SDFH later.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Floorplan
DIE_SIZE     = 218.7
NOTCH_SIZE   = 95
CORE_MARGIN  = 1.08
SITE         = asap7sc7p5t
TAP_CELL     = TAPCELL_ASAP7_75t_R
TAP_DISTANCE = 25

# Macros
MACRO_CHANNEL = 3.0
MACRO_HALO    = 2.0

# Pins
PIN_LAYER_HORIZONTAL = M4
PIN_LAYER_VERTICAL   = M5
POINT_PIN_SPAN       = 40

# Routing
MIN_ROUTING_LAYER     = M2
MAX_ROUTING_LAYER     = M7
MIN_CLK_ROUTING_LAYER = M4

# Power grid
RAIL_PITCH       = 0.54
STRAP_PITCH      = 10.8
M5_STRAP_PITCH   = 5.4
SRAM_STRAP_PITCH = 1.35
MESH_PITCH       = 5.4
MESH_WIDTH       = 1.7
V6_CUT_PITCH     = 0.08

# Bumps: a lattice for each rail, the first VDD bump 25 um from the lower left so that a row of each rail lies
# over the SRAM rows at the north and east edges
BUMP_PITCH       = 40
BUMP_FIRST       = 25

# Scan
SCAN_CELL   = SDFHx1

# Placement
PLACE_DENSITY   = 0.62
UTILIZATION_MAX = 54
