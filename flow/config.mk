# Flow settings

# Design
DESIGN_NAME := ugs
LANES ?= 8
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
CLOCK_PERIOD_PS := 1111

# Kit views, referenced in place
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
           $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
MACROS := fakeram_256x128 fakeram_256x64 fakeram7_128x64
MACRO_LEFS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
MACRO_LIB_FILES := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
ss_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib \
          $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz
SS_LIB_FILES := $(call ss_libs,LVT) $(call ss_libs,SLVT)
ff_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_FF_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_FF_nldm_220122.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_OA_$(1)_FF_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_FF_nldm_220123.lib \
          $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_FF_nldm_211120.lib.gz
FF_LIB_FILES := $(call ff_libs,LVT) $(call ff_libs,SLVT)
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# Synthesis: LVT only, no adder map, one ABC pass
SYNTH_LIB_FILES := $(call ss_libs,LVT)
SYNTH_DFF_LIB_FILE := $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
SYNTH_DRIVER_CELL := BUFx2_ASAP7_75t_L
SYNTH_LOAD_FF := 3.898
SYNTH_TIEHI := TIEHIx1_ASAP7_75t_L H
SYNTH_TIELO := TIELOx1_ASAP7_75t_L L
SYNTH_REPORT_UNITS := register_file ugs_opreg lanes ugs_lane normalizer ugs_norm ranking ugs_rank

# Floorplan
CORE_UTILIZATION := 53
CORE_ASPECT := 1.2
CORE_MARGIN := 2.16
KEEPOUT_SIZE := 20
MACRO_CHANNEL := 14
MACRO_COLUMN_GAP := 0.768
REGFILE_MODULE := ugs_opreg
REGFILE_DENSITY := 0.45
PIN_LAYER_VERTICAL_EDGE := M4
PIN_LAYER_HORIZONTAL_EDGE := M5
TAP_CELL := TAPCELL_ASAP7_75t_L
TAP_DISTANCE := 25
MACRO_ROW_HALO := 2

# Routing layers
MIN_ROUTING_LAYER := M2
MAX_ROUTING_LAYER := M7
MIN_CLOCK_ROUTING_LAYER := M4

# Power grid
PDN_M5_PITCH := 5.4
PDN_M6_PITCH := 5.4
PDN_M7_PITCH := 10.8

# Placement
PLACE_DENSITY := 0.62
SCAN_CHAINS_CORE := 8
SCAN_CHAINS_APB := 1
THREADS := 8

# Fill and GDS
FILL_CELLS := FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
GDS_FILES := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
