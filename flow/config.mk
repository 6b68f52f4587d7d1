# Flow settings of pts, by stage

# Kit
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef

# LVT comes first, so flops, ties and clock buffers are LVT. RVT and SLVT stay
# available to mapping and repair. SLVT must end under 25% of the cells.
VT_TAGS := L R SL
VT_NAMES := LVT RVT SLVT

lib_set = $(foreach vt,$(VT_NAMES),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

MACRO_NAMES := fakeram_256x64 fakeram7_256x32 fakeram7_128x64
MACRO_LIBS  := $(foreach m,$(MACRO_NAMES),$(LIB_DIR)/$(m).lib)
MACRO_LEFS  := $(foreach m,$(MACRO_NAMES),$(LEF_DIR)/$(m).lef)

LIBS_SS := $(call lib_set,SS) $(MACRO_LIBS)
LIBS_FF := $(call lib_set,FF) $(MACRO_LIBS)
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VT_TAGS),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# DFFHQx4 has no scan twin, so flops must map to DFFHQN
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Synthesis
BANK_COUNT ?= 5
SYNTH_CORNER := SS
SYNTH_LIBS := $(call lib_set,$(SYNTH_CORNER))
SYNTH_DFF_LIB := $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_$(SYNTH_CORNER)_nldm_220123.lib
ABC_DELAY_PS := 1066
TIE_HI := TIEHIx1_ASAP7_75t_L H
TIE_LO := TIELOx1_ASAP7_75t_L L

# Floorplan
CORE_UTILIZATION := 0.53
CORE_ASPECT      := 1.4
CORE_MARGIN      := 4.32
CHANNEL_WIDTH    := 14.04
ROW_MIN_WIDTH    := 2.16
BACK_GAP         := 0.432
MOUTH_DEPTH      := 8.1
SOUTH_PIN_PITCH  := 0.384
NORTH_PIN_PITCH  := 0.768
SIDE_PIN_PITCH   := 0.96
SIDE_PIN_OFFSET  := 6.48
TAP_CELL         := TAPCELL_ASAP7_75t_L
TAP_DISTANCE     := 25
ROW_HALO         := 2.16

# Power grid
PDN_M5  := 0.12 0.072 5.4
PDN_M6  := 0.288 0.096 5.4
PDN_M7  := 0.544 0.16 10.8
PDN_M89 := 1.6 0.8 21.6

# Placement
PLACE_DENSITY   := 0.62
SLEW_MARGIN     := 20
CAP_MARGIN      := 20
SETUP_MARGIN_NS := 0.0
OCV_DERATE      := 0.05

# Routing
MIN_ROUTING_LAYER := M2
MAX_ROUTING_LAYER := M7

# Fill
# The filler placer fills a gap with cells of its neighbours' threshold
# voltage, so every flavour in use needs its own set.
FILL_CELLS := $(foreach vt,$(VT_TAGS),DECAPx10_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) \
  DECAPx2_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# Clock tree
# Tree buffers and clock gates are SLVT: with LVT, clk_core's latest sink
# was 384 ps against the 350 ps limit. Delay buffers stay LVT, so each step
# stays near 18 ps. The root buffer also drives the SRAM trunk.
SKEW_SCHEDULE        := floorplan/skew_schedule.txt
CTS_ROOT_BUFFER      := BUFx16f_ASAP7_75t_SL
CTS_BUFFERS          := BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
CTS_CLOCK_GATE       := ICGx3_ASAP7_75t_SL
CTS_CLUSTER_DIAMETER := 60
CTS_SRAM_BUFFER      := BUFx12_ASAP7_75t_SL
CTS_DELAY_BUFFER     := BUFx2_ASAP7_75t_L
CTS_DELAY_STEP_PS    := 16
CTS_MAX_DELAY_STAGES := 12
CTS_HOLD_MARGIN_PS   := 10
CTS_HOLD_BUFFER_PERCENT := 10
INSERTION_LIMIT_PS   := 350
SKEW_LIMIT_PS        := 80
SCHEDULE_TOLERANCE_PS := 20
HOLD_AREA_LIMIT_PCT  := 10
SLVT_LIMIT_PCT       := 25

# Global routing
# Input ports that meet logic directly get this buffer before repair.
PORT_BUFFER := BUFx2_ASAP7_75t_L
# Clock nets stay on M5 and up, where the tree was estimated.
CLOCK_MIN_ROUTING_LAYER := M5

# ECO on the routed database
# Setup is repaired up to 20 ps of slack at SS and hold up to 10 ps at FF,
# on extracted parasitics.
ECO_SETUP_MARGIN_PS := 20
ECO_HOLD_MARGIN_PS  := 10
