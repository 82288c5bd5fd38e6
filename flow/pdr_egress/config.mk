# Egress partition flow settings

EGRESS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(EGRESS_DIR)/../..)
SRAMS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist

# Design
export DESIGN_NAME = pdr_egress
export DESIGN_NICKNAME = pdr_egress
export PLATFORM = ihp-sg13g2
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE = $(PROJECT_DIR)/flow/constraints/pdr_egress_func.sdc
export FUNC_SDC = $(SDC_FILE)

# SRAM views and corners
# The Liberty views are the project's copies with the output load limit in the library's unit.
VIEWS_DIR ?= $(PROJECT_DIR)/build/views
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/gds/$(sram).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(VIEWS_DIR)/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(VIEWS_DIR)/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(VIEWS_DIR)/$(sram)_typ_1p20V_25C.lib)
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
# ABC's area script maps for delay here, and the buffers that it adds are removed before placement.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(EGRESS_DIR)/synth.tcl
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7143
export CLOCK_GATE_MIN_REGISTERS = 8
export REMOVE_ABC_BUFFERS = 1

# Floorplan
# The outline was first sized from the synthesis at QUEUES_PER_BUS = 4, with 15% for the clock
# trees and timing repair, and the routed cells took more each time. The first routed
# partition held 655,100 um2 of cells at 56.8% (run record r07). With the refill copy of the
# write buffer (4.9% more cells) and the repair margins, about 705,000 um2 are expected, which
# need 1,306,000 um2 at 54% beside the 257,200 um2 of the SRAMs. The core is 2,192 sites wide
# (1,052.16 um) and 393 rows tall (1,485.54 um).
# The control region above the descriptor SRAM takes about 78% of the logic, the payload
# channel about 20% and the link strip the rest.
# The core starts 45.60 um in from the west die edge, so a routing channel without rows runs
# past the west end of every SRAM. The SRAMs block Metal1 to Metal4 over their whole area,
# and a net with pins north and south of one must pass it in a channel. With the east channel
# alone, the global router left 74 such nets that lay 370 um or more from it across the SRAMs,
# which gave 1,173 gcells of overflow.
export DIE_AREA = 0 0 1103.04 1500.66
export CORE_AREA = 45.60 7.56 1097.76 1493.10
export CONTROL_HEIGHT = 840
# The link strip is 26 rows tall. At 13 rows, global routing overflowed by 1,059 gcells, most of
# them in the strip and at the ends of payload bank 1, where the links' data turns west to
# their pins (run record r04).
export LINK_HEIGHT = 98.28
export SRAM_KEEPOUT = 10
export POST_FLOORPLAN_TCL = $(EGRESS_DIR)/floorplan.tcl
export MAKE_TRACKS = $(EGRESS_DIR)/tracks.tcl
export FASTROUTE_TCL = $(EGRESS_DIR)/layers.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Wire parasitics
# With the platform's wire values, placement estimates read setup 1.0 ns and global-route
# estimates 0.6 ns better than sign-off's extraction on the median of the worst 100 endpoints
# of the routed partition (run record r16).
# Every stage reads the partition's own values instead, except detailed placement, which reads
# the platform's file for its report alone.
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/lib/wire_rc.tcl

# Macro and pin placement
export MACRO_PLACEMENT_TCL = $(EGRESS_DIR)/macros.tcl
# The macro placer still checks that each fixed SRAM with its halo fits in the core, and the
# platform's 40 um halo no longer does beside the west channel.
export MACRO_PLACE_HALO = $(SRAM_KEEPOUT) $(SRAM_KEEPOUT)
export TAPCELL_TCL = $(EGRESS_DIR)/rows.tcl
export PIN_LAYER = Metal4

# Power grid
export PDN_TCL = $(EGRESS_DIR)/pdn.tcl

# Placement
# Global placement is not timing driven with scan flops on this kit. Setup is repaired on the
# placed netlist instead.
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
# A target density above the average packs each unit's logic closer together, but at 0.72 the
# packed regions overflowed in global routing (run record r04), so the target sits between that
# and the 0.60 of the first run.
export PLACE_DENSITY = 0.66
export POST_GLOBAL_PLACE_TCL = $(EGRESS_DIR)/scan.tcl
export POST_RESIZE_TCL = $(EGRESS_DIR)/place.tcl
export SCAN_CHAINS = 4
export TNS_END_PERCENT = 100
# Routed wires came out longer than placement and global routing estimated them. Without
# margins, the first routed partition had 273 pins over the slew limit, 39 over the
# capacitance limit and a setup miss of -1.53 ns at sign-off (run record r07), most of it on
# long nets driven by small cells. Design repair keeps 40% of the slew and 30% of the
# capacitance limit spare, and timing repair 0.1 ns of setup.
export SLEW_MARGIN = 40
export CAP_MARGIN = 30
export SETUP_SLACK_MARGIN = 0.1

# Clock trees
# The cells' fanout limit of 8 binds the trees too.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(EGRESS_DIR)/gates.tcl
export POST_CTS_TCL = $(EGRESS_DIR)/clock.tcl
# The divided trees are delayed to the core tree's latency by a chain of these after their ports.
export CLOCK_DELAY_CELL = sg13g2_buf_16
export CLOCK_DELAY_MAX_STAGES = 24
export HOLD_SLACK_MARGIN = 0.03

# Routing
# Global routing's own repair stays on for slew, capacitance and setup. In run record r05 it
# stalled with 1,683 nets left, on the unbuffered scan enable (5,234 pins). With that net
# buffered, setup took five minutes (run record r07).
export SKIP_INCREMENTAL_REPAIR = 0
# Global routing keeps much of Metal2 and Metal3 for local wiring and sends long runs up to
# Metal4 and Metal5, and leaves hold to the ECO after routing. Placement reads the floorplan's
# milder layer setting (FASTROUTE_TCL).
export PRE_GLOBAL_ROUTE_TCL = $(EGRESS_DIR)/global_route.tcl

# Settings of another flow variant, on top of these
ifneq ($(filter-out base,$(VARIANT)),)
include $(EGRESS_DIR)/$(VARIANT)/config.mk
endif
