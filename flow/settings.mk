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

# Fast corner for hold, with the same typical macro views. The timer refuses a second library of one name, so
# the fast corner reads run-time copies of the macro views under names of their own.
FAST_MACRO_DIR := build/$(DESIGN)/libs
FAST_LIBS := $(foreach vt,$(VT_ORDER),\
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib)
export FAST_MACRO_LIBS := $(foreach macro,$(MACROS),$(FAST_MACRO_DIR)/$(macro)_fast.lib)
export FAST_LIBS += $(FAST_MACRO_LIBS)
export CELL_LEFS := $(foreach vt,$(VT_ORDER),$(LEF_DIR)/asap7sc7p5t_28_$(VT_TAG_$(vt))_1x_220121a.lef) \
    $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)
export SLVT_SHARE_MAX := 32

# Synthesis
# DFFHQx4 and DFFLQx4 have no scan twin, the scan and clock gate cells are placed by the flow or the source, and the
# smallest sizes crowd the pins.
export SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* SDF* ICG*
export RTL_FILES := $(sort $(wildcard rtl/*.sv))
# Include files of the RTL, which the sources find beside themselves
export RTL_HEADERS := $(sort $(wildcard rtl/*.svh))
export RTL_PARAMETERS :=
# The flow optimizes at the 1.25 GHz grade. The 1.0625 GHz grade is judged on the same layout by its own
# constraints (constraints/func.sdc).
export SDC_FILE := constraints/func_1250.sdc
export SIGNOFF_SDC_DIR := /opt/signoff

# Floorplan
# The outline is the one frozen at RTL freeze (run r06), so the core no longer follows the netlist.
export CORE_WIDTH := 165.02
export CORE_HEIGHT := 213.84
export CORE_MARGIN := 2.16
export MACRO_HALO := 2.0
export TABLE_CHANNEL := 5.0
export STAGE_CHANNEL := 20.0
export STAGE_GAP := 2.16
export STAGE_FACE_KEEPOUT := 2.0
export TAP_CELL := TAPCELL_ASAP7_75t_R
export TAP_DISTANCE := 25
export PIN_LAYER_HORIZONTAL := M4
export PIN_LAYER_VERTICAL := M5
export MIN_ROUTING_LAYER := M2
export MAX_ROUTING_LAYER := M7

# Scan
export SCAN_ENABLE := scan_en
export SCAN_MODE := scan_mode
export SCAN_CHAINS := 16
export SCAN_STITCHED := 0
export SCAN_PORT_BUFFER := BUFx2_ASAP7_75t_L
export SCAN_OUTPUT_GATE := AND2x2_ASAP7_75t_L
# A link between two clock leaves may carry this much clock skew (ps) for hold, the late capture clock less the
# early launch clock and the credit for their shared tree, and the stitch stage gives up this much wire (um) to
# save a ps beyond it.
export SCAN_LINK_SKEW := 8
export SCAN_SKEW_WIRE := 8

# Spare cells (specification, section Spare cells). A group is two scan flops and ten gates in LVT, like the
# clock tree, for speed at 1.25 GHz, tied low by one tie cell. Lattice groups keep every row within SPARE_REACH
# (um, Manhattan) of a group's middle; each region named here takes as many more groups among its cells, found
# by their registers' names.
export SPARE_PREFIX := spare
export SPARE_TIE := TIELOx1_ASAP7_75t_L
export SPARE_CELLS := $(foreach cell,SDFHx1 SDFHx1 NAND2x1 NAND2x1 NOR2x1 NOR2x1 AOI22x1 AO22x1 XNOR2x1 INVx1 \
    INVx1 BUFx2,$(cell)_ASAP7_75t_L)
export SPARE_REACH := 25
export SPARE_PITCH := 20
# Groups that the floorplan places (run r79), held by the floorplan stage and the floorplan check
export SPARE_GROUPS := 65
export SPARE_REGIONS := \
    register_port 3 u_register_port.* ; \
    egress_select 3 u_egress_select.header_* u_egress_select.decision_* u_egress_select.request_* \
        u_egress_select.block_raised* u_egress_select.drop_no_path* ; \
    context_control 2 u_lookup_window.context_count* u_lookup_window.head_context* \
        u_lookup_window.tail_context* u_lookup_window.header_context* u_header_parser.parsed_context* ; \
    staging_write 2 u_staging_buffer.write_pointer* u_staging_buffer.bank0_write_row* \
        u_staging_buffer.beat_count* u_staging_buffer.skid_full* u_staging_buffer.skid_descriptor*

# Placement
# Repairs may size scan flops but take no new clock gate and none of the smallest cells. The kit's delay cells
# are freed again for hold repair alone, where one of them replaces several buffers (the SRAMs' hold is about
# 50 ps). SLVT ones stay barred.
export LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* ICG*
export HOLD_CELLS := $(foreach vt,L R,HB1xp67_ASAP7_75t_$(vt) HB2xp67_ASAP7_75t_$(vt) HB3xp67_ASAP7_75t_$(vt) \
    HB4xp67_ASAP7_75t_$(vt))
export PLACE_DENSITY := 0.62

# Clock tree
export CLOCK_PORT := clk_core
# Trees are built in LVT, and their wires are estimated on M5, the middle of the clock layers. An RVT tree needed
# a quarter more buffers to reach the registers' slew.
export CTS_ROOT_BUFFER := BUFx12_ASAP7_75t_L
export CTS_BUFFERS := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_WIRE_LAYER := M5
export CTS_MAX_SKEW := 40
# The tree aims at 80 ps of slew at the register clock pins at the slow corner, against about 45 ps by default.
# The registers' clock-pin energy hardly changes with the slew, and the leaves then take BUFx4 in place of BUFx8
# and BUFx12. An aim of 100 ps gave up to 64 ps at the typical corner, over sign-off's limit of 60 ps (run r52).
export CTS_MAX_SLEW := 80
# Each SRAM's clock aims this far (ps) ahead of the registers' middle arrival, by macro. That moves margin from
# setup to hold at its inputs, whose own hold time is about 50 ps. The staging SRAMs take 512-bit write data from
# registers beside them and have 110 ps or more of setup to spare; the flow SRAMs' read data has about 50 ps
# (run r50). Every clk_core pin must stay within 80 ps. The staging SRAMs come later than their aim, because
# their gates run a gate delay ahead of them and must stay near their clk_div2 launches (run r65).
export SRAM_CLOCK_LEAD := fakeram7_64x256 30 fakeram7_256x32 10 fakeram_256x64 0
# A clock gate whose enable comes from another clock captures it at its own clock pin, which the skew check pairs
# with the enable's launches against the specification's limit (SKEW_LIMIT, ps). The tree keeps each such gate
# within SRAM_GATE_SKEW_MAX of its launches at both corners by the global-route estimate, which leaves room for
# what routing moves, and stops where no level stays within the limit.
export SKEW_LIMIT := 80
export SRAM_GATE_SKEW_MAX := 60
# The tree stops where clk_core's skew with the SRAMs, estimated on global routes, comes within SKEW_ESTIMATE_ERROR
# (ps) of SKEW_LIMIT. The estimate prices the clock layers with the kit's resistance (kohm per um) and a
# capacitance (fF per um) midway between the kit's and the one extracted from release 1.6's routed clock nets. On
# six layouts of release 1.6's placement, built with SRAM_GATE_SKEW_MAX from 20 to 60 ps, it came within 7.3 ps of
# the routed skew at SS and FF (run r87), and on r80's layout it read 58.8 ps where the layout routes at 54.0 ps. The error comes mostly from the long wires to the staging SRAMs' gates, whose
# layers the router chooses after this stage. The stop also catches layouts that route just within the limit:
# two of the six, at 73.3 and 79.0 ps, were stopped.
export CLOCK_ESTIMATE_RC := M4 0.0203083 0.1674 M5 0.0193005 0.1688 M6 0.0118619 0.1573 M7 0.0125311 0.1384
export SKEW_ESTIMATE_ERROR := 8
# One level of the tree moves a staging gate by 50 to 70 ps, and at 1.25 GHz the level nearest its launches put
# the staging SRAMs 40 to 54 ps after the registers' mean and clk_core's skew at 88.6 ps (run r71). Up to
# SRAM_CLOCK_DELAYS buffers in front of the gate's driver place it between two levels.
export SRAM_CLOCK_DELAY_CELL := BUFx4_ASAP7_75t_L
export SRAM_CLOCK_DELAYS := 3
# The SRAM clock gates drive their SRAM's clock pin (25 fF) directly. ICGx1 took 180 to 190 ps into that load at
# the slow corner, and ICGx8DC 40 to 47 ps (runs r63 and r64).
export SRAM_CLOCK_GATE := ICGx8DC_ASAP7_75t_R
# The link port registers aim this far (ps) ahead of the mean at the fast corner, where each picosecond saves
# hold cells at their inputs, and never more than the second figure ahead at either corner, against the sign-off
# limit of the tighter grade, 40 ps at 1.25 GHz (47 ps at 1.0625 GHz), less the 6 ps by which routing sped the
# level above up in run r38, and 5 ps in hand. Aimed at the slow corner, they came a median 4.1 ps after the mean
# at the fast one (run r53).
export PORT_CLOCK_LEAD := 15
export PORT_CLOCK_LEAD_MAX := 29
export SETUP_MARGIN := 10
# Hold repair aims this far (ps) past each end's requirement at both corners, in both modes, so that the routed
# block keeps the 5 ps that the top needs.
export HOLD_MARGIN := 10
# Hold uncertainty (ps) at the SRAM clock pins in the flow, for sign-off's later SRAM clocks: the constraints'
# 8 ps and 6 ps more (flow/corners.tcl)
export SRAM_HOLD_UNCERTAINTY := 14

# Routing
# Clock nets start on M4, above the pin layers. Fill is plain filler cells, placed after routing, since decap
# cells added then can break spacing to the wires.
export MIN_CLOCK_ROUTING_LAYER := M4
export ROUTING_ADJUSTMENT := 0.25
# Only M2 and M3 reach the cell pins on M1, so the global router keeps less in reserve on M4 to M7. Over the SRAMs
# M6 is the only horizontal layer, and the gcells at the staging column's pin face need 7 of its tracks, which a
# reserve of 0.15 cut to 6 (run r38). With the SRAM clock gates at the face, a reserve of 0.10 left one gcell
# edge in the gap between two staging SRAMs one track over after power recovery (run r65).
export PIN_ACCESS_TOP_LAYER := M3
export UPPER_ROUTING_LAYER := M4
export UPPER_ROUTING_ADJUSTMENT := 0.05
export SLEW_MARGIN := 10
export FILL_CELLS := $(foreach vt,$(VT_ORDER),FILLER_ASAP7_75t_$(VT_TAG_$(vt)) FILLERxp5_ASAP7_75t_$(VT_TAG_$(vt)))

# Power recovery
# Recovery gives back the setup slack beyond its margin, which leaves room for what detailed routing takes
# (global routes read 2 to 3 ps pessimistic against extraction in run r40).
export RECOVER_POWER := 100
export RECOVER_SETUP_MARGIN := 30

# Final views
# The SRAM macros have no layout in the kit and stay abstracts with their LEF pins in the GDS.
export TECH_LYT := $(PLATFORM_DIR)/KLayout/asap7.lyt
export CELL_GDS := $(foreach vt,$(VT_ORDER),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(VT_TAG_$(vt))_220121a.gds)
export GDS_ALLOW_EMPTY := fakeram.*
