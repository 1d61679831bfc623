# bpu flow settings, by stage

# Design
DESIGN_TOP    := bpu
NUM_FEATURES  ?= 8
NUM_THREADS   := 8
FLOW_DIR      := build/flow
RTL_FILES     ?= $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
FUNC_SDC      := constraints/bpu_func.sdc
FUNC_SDC_1066 := constraints/bpu_func_1066.sdc
SHIFT_SDC     := constraints/bpu_shift.sdc

# Kit
FLOW_HOME     ?= /opt/orfs/flow
export FLOW_HOME
PLATFORM_DIR  := $(FLOW_HOME)/platforms/asap7
LIB_SRC_DIR   := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF      := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
VT_TAGS       := L R SL
SC_LEFS       := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_NAME    := fakeram_256x128
MACRO_LEF     := $(PLATFORM_DIR)/lef/$(MACRO_NAME).lef
MACRO_LIB     := $(LIB_SRC_DIR)/$(MACRO_NAME).lib
KIT_SETRC_TCL := $(PLATFORM_DIR)/setRC.tcl
# The flow's estimates use the kit's wire RC scaled to the sign-off
# extraction (flow/wire_rc.tcl says how the factors were found).
SETRC_TCL     := flow/wire_rc.tcl
WIRE_R_SCALE  := 1.5
WIRE_C_SCALE  := 1.05

# Liberty, one list per corner; the flops come from the first Vt (LVT)
lib_vt_names = $(foreach vt,$(VT_TAGS),\
  asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib \
  asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib \
  asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)
LIB_DIR       := $(FLOW_DIR)/lib
SLOW_LIBS     := $(addprefix $(LIB_DIR)/,$(call lib_vt_names,SS))
FAST_LIBS     := $(addprefix $(LIB_DIR)/,$(call lib_vt_names,FF))
FLOP_LIB      := $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# Synthesis
# DFFHQx4 has no scan twin, so flops are mapped to DFFHQN and swapped for SDFH later.
DONT_USE      := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
SYNTH_PERIOD  := 937.5
ABC_SCRIPT    := $(FLOW_HOME)/scripts/abc_speed.script
ADDER_MAP     := $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
ABC_DRIVER    := BUFx2_ASAP7_75t_L
ABC_LOAD      := 3.898
TIEHI_CELL    := TIEHIx1_ASAP7_75t_L H
TIELO_CELL    := TIELOx1_ASAP7_75t_L L

# Floorplan
BANK_PATTERN  := g_bank\[([0-9]+)\]
LOCAL_PATTERN := u_local_history\.
# Release 1.2's outline: a core of 4230 sites by 564 rows (228.420 x
# 152.280 um), a die of 234.90 x 156.60 um. It was sized at 54% from the
# 1066.6 ps netlist, and the 937.5 ps netlist may start at up to 57%, where
# release 1.1's placement after repair routed without overflow.
CORE_SITES    := 4230
CORE_ROWS     := 564
MAX_START_UTIL := 0.57
CORE_ASPECT   := 1.5
CORE_MARGIN   := 2.16
MACRO_HALO    := 1.08
MIN_CHANNEL   := 16
PIN_LAYER_HOR := M4
PIN_LAYER_VER := M5
SIGNAL_LAYERS := M2-M7
CLOCK_LAYERS  := M4-M7
SITE          := asap7sc7p5t

# Power grid and taps
TAP_CELL      := TAPCELL_ASAP7_75t_L
TAP_DISTANCE  := 25

# Scan
SCAN_CHAINS   := 16
SYNC_FIRST_PATTERN := *.first_stage*

# Placement
# Slew is repaired at placement 20% under Liberty's limits (the SDC's 320 ps
# then becomes 256 ps), so that routing does not push a net over it. Hold is
# repaired to 10 ps at FF before the tree, and to 15 ps once the tree is
# built, for the 4 to 6 ps that a chip's flat timing reads worse than the
# block alone and the difference between the flow's and sign-off's
# extraction. A 20 ps margin in every session put a hold buffer on nearly
# every scan link (11,876 in placement and tree repair), and the detailed
# router then stalled at 4,784 violations after three rounds.
PLACE_DENSITY := 0.62
PLACE_SLEW_MARGIN := 20
PLACE_CAP_MARGIN  := 10
PLACE_HOLD_MARGIN := 10
HOLD_MARGIN   := 15
SETUP_MARGIN  := 0

# Spare gates for metal ECOs (flow/spares.tcl): two sets beside the index
# registers, two beside the global history, one beside the request
# registers, and one set in each of three groups along the logic band, 64
# gates in all. Release 1.2's metal ECO found no spare near the request
# registers, at the top of the band below the SRAM channels, and had to
# route 113 um legs from the band.
SPARE_KINDS   := XOR2x2 XNOR2x2 AO22x2 AOI22x1 NAND2x2 NOR2x2 INVx2 BUFx4
SPARE_VT      := SL
SPARE_LOOP_SETS := 2
SPARE_BAND_GROUPS := 3
SPARE_INDEX_PATTERN := u_history.index*
SPARE_HISTORY_PATTERN := u_history.global_history*
SPARE_REQUEST_PATTERN := u_front.request_addr*
