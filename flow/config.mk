# ECR chip on IHP SG13G2, flat, with its pad ring

export DESIGN_NAME = ecr_chip
export DESIGN_NICKNAME = ecr_chip
export PLATFORM = ihp-sg13g2

export FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
REPO_DIR := $(abspath $(FLOW_DIR)/..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist

# Sources and constraints
export VERILOG_FILES ?= $(sort $(wildcard $(REPO_DIR)/rtl/*.sv))
export SDC_FILE ?= $(REPO_DIR)/constraints/ecr_chip.sdc
export ECR_SDC_FILE = $(SDC_FILE)
export SIGNOFF_MODE ?= func

# Timing views: the pads' views come from the platform with FOOTPRINT_TCL
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
# The slang front end sets parameters of the top module only, so this
# reaches the merge window once ecr_chip passes MERGE_ENTRIES down to
# ecr_core. Until then ecr_core's own default (24) is what gets built.
export MERGE_ENTRIES ?= 24
export VERILOG_TOP_PARAMS = MERGE_ENTRIES $(MERGE_ENTRIES)
export ABC_AREA = 1
# ABC sizes on pin loads only, since every buffer it adds is removed at the floorplan
export SYNTH_SCRIPT = $(FLOW_DIR)/synth.tcl
export REMOVE_ABC_BUFFERS = 1
export DONT_USE_CELLS = sg13g2_IOPad*

# Floorplan: die and core box, pads, tracks
export DIE_AREA = 0 0 3760 3760
export CORE_AREA = 880.32 880.74 2880.48 2880.36
export FOOTPRINT_TCL = $(FLOW_DIR)/pad_ring.tcl
export DONT_BUFFER_PORTS = 1
export MAKE_TRACKS = $(FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan_post.tcl

# Macros and keep-outs
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl

# Power grid
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.45
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_post.tcl
# Fences after global placement. A bank strip is sized for its channel
# cells at CHANNEL_STRIP_DENSITY, and its first CHANNEL_BAND_DEPTH um next
# to the keep-out hold only the read registers and their clock gates.
export CHANNEL_STRIP_DENSITY = 0.30
export CHANNEL_BAND_DEPTH = 30
export PAIR_MOUTH_DENSITY = 0.35
export PRE_RESIZE_TCL = $(FLOW_DIR)/resize_pre.tcl
# Repair buffers on the pad nets land in the gap between the pads and the
# core, where there are no rows, so legalization must reach the core edge.
export DETAIL_PLACEMENT_ARGS = -max_displacement {700 700}
# The improver's default reach of 5 rows' width (18.9 um) pulls the fenced
# channel cells back onto the bank's address and DOUT pins, which took the
# densest 50 um bins of the strips from 47% to 58%. At one row's width it
# keeps them, for about 3% more wire length than the default.
export DPO_MAX_DISPLACEMENT = 1 1
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl

# Routing layers
# TopMetal1 carries signals too, vertically between the grid stripes, so
# that nets between a channel and the central band can cross the SRAM
# strips, where Metal1 to Metal4 are blocked.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
