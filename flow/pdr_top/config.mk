# Top level flow settings

TOP_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT ?= $(abspath $(TOP_DIR)/../..)

export DESIGN_NAME = pdr_top
export DESIGN_NICKNAME = pdr_top
export PLATFORM = ihp-sg13g2

# Partition views
# The partition's flow leaves one LEF and a Liberty view for each corner, and its routed GDS.
PARTITION_DIR ?= $(PROJECT_ROOT)/build/views
PARTITION_GDS ?= $(WORK_HOME)/results/$(PLATFORM)/pdr_egress/base/6_final.gds
export PARTITION_LEF = $(PARTITION_DIR)/pdr_egress.lef
PARTITION_LIB = $(PARTITION_DIR)/pdr_egress

# Table SRAMs
# The flow reads the Makefile's copies of their Liberty, which give the read data its load
# limit in pF.
SRAM = RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)
VIEWS_DIR ?= $(PROJECT_ROOT)/build/views

# Views of the macros
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef $(PARTITION_LEF)
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds $(PARTITION_GDS)
export ADDITIONAL_SLOW_LIBS = $(VIEWS_DIR)/$(SRAM)_slow_1p08V_125C.lib $(PARTITION_LIB)_slow.lib
export ADDITIONAL_TYP_LIBS = $(VIEWS_DIR)/$(SRAM)_typ_1p20V_25C.lib $(PARTITION_LIB)_typ.lib
export ADDITIONAL_FAST_LIBS = $(VIEWS_DIR)/$(SRAM)_fast_1p32V_m55C.lib $(PARTITION_LIB)_fast.lib
export CORNERS = slow fast

# Slang elaborates every module that it reads, the partition's units too, so Yosys also needs
# the descriptor SRAM's view.
export LIB_FILES = $(SLOW_LIB_FILES) $(VIEWS_DIR)/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib

# Synthesis
# The partition is a black box here: its RTL is left out, and its Liberty view stands for it.
# A blackboxed module from slang carries the partition's generate variables as parameters,
# which the Liberty cell lacks. The synthesis script is the partition's, which also gates
# register banks that share an enable. The four repeaters' registers are kept apart.
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/pdr_pkg.sv $(filter-out %/pdr_pkg.sv %/pdr_egress.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/pdr_egress/synth.tcl
export SYNTH_CANONICALIZE_TCL = $(TOP_DIR)/keep.tcl
export CLOCK_GATE_MIN_REGISTERS = 8
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7143
export REMOVE_ABC_BUFFERS = 1
export FUNC_SDC = $(PROJECT_ROOT)/flow/constraints/pdr_top_func.sdc
export SHIFT_SDC = $(PROJECT_ROOT)/flow/constraints/pdr_top_shift.sdc
export SDC_FILE = $(TOP_DIR)/flow.sdc

# Outline
# Four partitions in a row, three channels and a strip at each side set the width, and the
# height follows from the 1.6:1 outline. The south strip holds the egress port buffers. Where
# the partitions are too tall for that, the height is what the south strip, the partitions,
# the broadcast band and the table SRAMs with their lookup channel need.
export PARTITION_CHANNEL = 40
# The strips are 25 um wide. At 20 um beside partitions of 1,103.04 um, the east strip fell
# between two TopMetal1 straps, and the power grid could not reach its rows (PDN-0179).
export EDGE_STRIP = 25
export SOUTH_STRIP = 30
export BROADCAST_BAND = 100
export LOOKUP_CHANNEL = 60
export CORE_MARGIN = 10
PARTITION_SIZE := $(shell awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(PARTITION_LEF) 2>/dev/null)
SRAM_HEIGHT := $(shell awk '$$1 == "SIZE" { print $$4; exit }' $(SRAM_DIR)/lef/$(SRAM).lef)
DIE_WIDTH := $(shell echo $(PARTITION_SIZE) | awk '{ printf "%.2f", 4 * $$1 + 3 * $(PARTITION_CHANNEL) + 2 * ($(EDGE_STRIP) + $(CORE_MARGIN)) }')
DIE_HEIGHT := $(shell echo $(DIE_WIDTH) $(PARTITION_SIZE) | awk '{ stack = 2 * $(CORE_MARGIN) + $(SOUTH_STRIP) + $$3 + $(BROADCAST_BAND) + 2 * $(SRAM_HEIGHT) + $(LOOKUP_CHANNEL); ratio = $$1 / 1.6; printf "%.2f", (stack > ratio) ? stack : ratio }')
export DIE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = $(CORE_MARGIN) $(CORE_MARGIN) $(shell echo $(DIE_WIDTH) $(DIE_HEIGHT) | awk '{ printf "%.2f %.2f", $$1 - $(CORE_MARGIN), $$2 - $(CORE_MARGIN) }')

# Floorplan
export MAKE_TRACKS = $(TOP_DIR)/tracks.tcl
export MACRO_PLACEMENT_TCL = $(TOP_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(TOP_DIR)/pins.tcl
export CLOCK_CLEARANCE = 40
export POST_FLOORPLAN_TCL = $(TOP_DIR)/scan_replace.tcl
export PDN_TCL = $(TOP_DIR)/pdn.tcl

# Placement
# Timing-driven global placement is off because it fails on IHP with scan flops, and
# routability-driven placement is off because the top's own cells cover 3% of its core.
# The chains are stitched by location once the flops are placed.
export POST_GLOBAL_PLACE_TCL = $(TOP_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL = $(TOP_DIR)/place.tcl
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 0
export PLACE_DENSITY = 0.60
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export TNS_END_PERCENT = 100

# Repair margins
# Extracted wires after detailed routing come out longer than global routing's estimate, so
# the repairs before and at global routing keep a margin on slew, load and slack.
export SLEW_MARGIN = 40
export CAP_MARGIN = 30
export SETUP_SLACK_MARGIN = 0.1

# Clock trees
# Each clock has a trunk built by script (trunk.tcl) from its gate in the clock generator to
# the four partitions' clock pins, with buffers of one size at mirrored positions and
# segments of equal length on a wide, spaced rule. The top's own registers hang on the trunks
# behind tap buffers, and the tree builder builds only their local trees. The table SRAMs are
# left out of those and hung on them afterwards, and delay cells ahead of each tap bring its
# registers to the partitions' insertion (align.tcl). Timing is repaired once the constraints
# are read again on the built trees.
export PRE_CTS_TCL = $(TOP_DIR)/trunk.tcl
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_DIR)/clock.tcl
export FLOW_SDC = $(TOP_DIR)/flow.sdc
export HOLD_SLACK_MARGIN = 0.1

# Trunks
# A buffer of the largest size every 470 to 570 um gives about 0.3 ns/mm at the slow corner
# (doc/specification.rst, Clocking). The lines run 40 um above the partitions, three rows
# apart, and registers up to 250 um above the partitions hang beside the nearest pin, however
# few. Four clk_half registers there hung on the root tap once had a 1.6 mm clock wire.
export TRUNK_BUFFER = sg13g2_buf_16
export TRUNK_TAP_BUFFER = sg13g2_buf_8
export TRUNK_ROOT_DEPTH = 40
export TRUNK_LINE_HEIGHT = 40
export TRUNK_LINE_ROWS = 3
export TRUNK_RUN_SEGMENTS = 3
export TRUNK_EXTRA_SEGMENTS ?= core 1 half 0 quarter -1
# A trim buffer between clk_core's gate and its root moves clk_core later. On run record r27,
# make clock-tree read 0.521 ns between a clk_quarter reset synchronizer and the earliest
# clk_core register of its fan-out, against 0.5, and flat setup from clk_half into clk_core
# stood at +0.003 ns. At the tree step's estimate, sg13g2_buf_4 moved the partitions' clk_core
# pins 0.045 ns later at slow and sg13g2_buf_1 0.098 ns (0.039 ns at fast), which leaves room
# for the pins' spread after routing (up to 0.047 ns on r27). The partition's hold pass covers
# the scan hops out of clk_quarter that this brings nearer (pdr_egress_eco_hold.sdc).
export TRUNK_TRIM ?= core sg13g2_buf_1
export TRUNK_BAND_HEIGHT = 250
export TRUNK_TAP_LOADS = 1
export TOP_CLOCK_SPLIT_BUFFER = sg13g2_buf_8
export TRUNK_NDR_WIDTH = Metal4 0.4 Metal5 0.4
export TRUNK_NDR_SPACING = Metal4 0.42 Metal5 0.42
export TRUNK_DELAY_CELL = sg13g2_dlygate4sd3_1
export TRUNK_SHORT_CELL = sg13g2_buf_2
export TRUNK_LONG_DELAY = 0.5
export TRUNK_MATCH_TOLERANCE = 0.08
export TRUNK_CLOCK_WIRE_R = 0.65E-03
export TRUNK_CLOCK_WIRE_C = 1.20E-04

# Routing
# The floorplan stores the layer settings, and they are read again before global routing,
# whose run follows them. Diodes go beside the partitions' pins once global routing and its
# repairs are done, because the partition's abstract carries no antenna values.
export FASTROUTE_TCL = $(TOP_DIR)/layers.tcl
export PRE_GLOBAL_ROUTE_TCL = $(TOP_DIR)/layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_DIR)/antennas.tcl

# Fill
# Decap cells placed after routing break the kit's rules, so the fill is filler cells alone.
# The rows are cut first to where the top's cells stand (fill_rows.tcl): filling the whole
# core gave 1.65 million filler cells, and the kit's deck did not finish on that layout.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export PRE_FILLCELL_TCL = $(TOP_DIR)/route_antennas.tcl
# The antenna repair after detailed routing runs in the fill step's session
# (route_antennas.tcl), since in the routing session it once stopped with GRT-0183.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export FILL_ROW_MARGIN = 10
export FILL_ROW_PAIRS = 2
export FILL_ROW_GRID = 20

# Settings of another flow variant, on top of these
ifneq ($(filter-out base,$(VARIANT)),)
include $(TOP_DIR)/$(VARIANT)/config.mk
endif
