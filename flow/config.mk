export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME = noise_mitigation
export DESIGN_NICKNAME = noise_mitigation
export PLATFORM = ihp-sg13g2

# netlist from the project's own synthesis step
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/flow/synth/noise_mitigation.v
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc

# SRAMs
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)

# corners
STDCELL_LIB_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(STDCELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(STDCELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)

# outline
# The L core holds cells and SRAMs at 52% utilization at the first global
# placement: OUTLINE_L_CORE_AREA = (cell area + 742,266 um2 of SRAM) / 0.52.
# The plan's estimate of 500,000 um2 of cells gave 2,388,000 um2. At RTL
# freeze (LANES = 4, scan flops swapped, port buffers in) global placement
# placed 418,352 um2 of cells, which gives 2,232,000 um2, a die of 2,076.00
# by 1,383.48 um. The outline is frozen at that figure.
# The box is W = 1.5 H, the notch 0.4 W by 0.5 H, and the core is inset by
# OUTLINE_MARGIN_X/Y from the die and from the notch, so the L core area is
# (0.6 W - 2 mx) (H - 2 my) + 0.4 W (0.5 H - 2 my). H is solved for the target
# and rounded up to whole pairs of rows, W to whole site groups.
export OUTLINE_L_CORE_AREA ?= 2232000
export OUTLINE_MARGIN_X = 10.08
export OUTLINE_MARGIN_Y = 7.56
OUTLINE_HEIGHT := $(shell awk -v area=$(OUTLINE_L_CORE_AREA) -v mx=$(OUTLINE_MARGIN_X) -v my=$(OUTLINE_MARGIN_Y) 'BEGIN { \
  h = 100; \
  while ((0.9 * h - 2 * mx) * (h - 2 * my) + 0.6 * h * (0.5 * h - 2 * my) < area) h += 0.1; \
  step = 2 * 3.78; printf "%.2f", int(h / step + 0.999) * step }')
OUTLINE_WIDTH := $(shell awk -v h=$(OUTLINE_HEIGHT) 'BEGIN { step = 2.4; printf "%.2f", int(1.5 * h / step + 0.5) * step }')
export DIE_AREA = 0 0 $(OUTLINE_WIDTH) $(OUTLINE_HEIGHT)
export CORE_AREA = $(OUTLINE_MARGIN_X) $(OUTLINE_MARGIN_Y) \
  $(shell awk 'BEGIN { printf "%.2f %.2f", $(OUTLINE_WIDTH) - $(OUTLINE_MARGIN_X), $(OUTLINE_HEIGHT) - $(OUTLINE_MARGIN_Y) }')

# floorplan hooks
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl

# wires before global routing: a buffer on each wire over 300 um, and a
# slew margin of 70% on data nets, so that the slack with the kit's
# magic-derived rules stays at or above release 1.1's
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export MAX_WIRE_LENGTH ?= 300
export DATA_SLEW_MARGIN ?= 70

# after detailed routing, setup is repaired on the slow corner with the
# kit's magic-derived rules down to the target below, with 0.25 ns in hand
# against the floor of release 1.1 (-1.252 ns); only paths under it change
export MAGIC_RULES ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/ihp-sg13g2.max.magic.rules
export MAGIC_SETUP_TARGET ?= -1.0
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# scan: flops swapped after the floorplan, chains stitched after global
# placement, by the scan scripts in flow/ when they are there
export SCAN_INSERT ?= 1

# layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export IO_PLACER_V = Metal2
export IO_PLACER_H = Metal3

# placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/global_place_skip_io.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/detail_place.tcl

# clock tree: leaves within the kit's fanout limit of 8, and skew bounded
# well under the 0.6 ns target, since the tree builder otherwise spends it
# on timing and the kit's maximum RC rules add to it. Repeaters stand up to
# 800 um apart and the slew aim is relaxed by a load ratio of 1.2, which
# halves the tree's depth; the root delay cells then restore the mean
# insertion delay of release 1.1 (the plan, clock tree).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
  -distance_between_buffers 800 -load_ratio 1.2 -max_skew 0.25
export CLOCK_ROOT_DELAY_CELLS ?= sg13g2_dlygate4sd3_1 sg13g2_buf_2
# spare flops more than 50 um from their leaf buffer get a buffer of their own
export SPARE_LEAF_REACH ?= 50
export SPARE_LEAF_CELL ?= sg13g2_buf_4
export SKIP_CTS_REPAIR_TIMING = 1
export MODE_SDC = $(PROJECT_DIR)/constraints/func.sdc
export POST_CTS_TCL = $(FLOW_DIR)/cts.tcl

# hold into the SRAMs needs the extra margin
export HOLD_SLACK_MARGIN = 0.1

# fill: filler cells alone, since the kit's decap cells can break its Metal1
# spacing rule (M1.b) once placed after routing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

export NUM_CORES ?= 8
