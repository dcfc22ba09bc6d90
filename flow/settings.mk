# Flow settings

export DESIGN := ingress_edge
export THREADS := 8

# Kit
FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
export TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
export MACROS := fakeram_256x64 fakeram7_256x32 fakeram7_64x256

# Slow corner, every threshold voltage, macros last
VT_ORDER := LVT RVT SLVT
VT_TAG_LVT := L
VT_TAG_RVT := R
VT_TAG_SLVT := SL
SLOW_LIBS := $(foreach vt,$(VT_ORDER),\
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
export SLOW_LIBS += $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
export CELL_LEFS := $(foreach vt,$(VT_ORDER),$(LEF_DIR)/asap7sc7p5t_28_$(VT_TAG_$(vt))_1x_220121a.lef) \
    $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)
export SLVT_SHARE_MAX := 32

# Synthesis
# DFFHQx4 and DFFLQx4 have no scan twin, the scan and clock gate cells are placed by the flow or the source, and the
# smallest sizes crowd the pins.
export SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* SDF* ICG*
export RTL_FILES := $(sort $(wildcard rtl/*.sv))
export RTL_PARAMETERS :=
export SDC_FILE := constraints/func.sdc
export SIGNOFF_SDC_DIR := /opt/signoff

# Floorplan
export CORE_UTILIZATION := 56
export CORE_ASPECT_RATIO := 1.3
export CORE_MARGIN := 2.16
export MACRO_HALO := 2.0
export TABLE_CHANNEL := 5.0
export STAGE_CHANNEL := 20.0
export TAP_CELL := TAPCELL_ASAP7_75t_R
export TAP_DISTANCE := 25
export PIN_LAYER_HORIZONTAL := M4
export PIN_LAYER_VERTICAL := M5
export MIN_ROUTING_LAYER := M2
export MAX_ROUTING_LAYER := M7

# Scan
export SCAN_ENABLE := scan_en
export SCAN_CHAINS := 16
export SCAN_STITCHED := 0

# Placement
# Repairs may size scan flops but take no new clock gate and none of the smallest cells.
export LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* ICG*
export PLACE_DENSITY := 0.62
