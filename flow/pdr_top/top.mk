# Top level targets
#
#   top-synth      synthesis, partition as a black box (results/.../pdr_top/base/1_synth.odb)
#   top-floorplan  outline, partitions, table SRAMs, pins, scan flops and power grid
#   top-place      global placement, scan stitching, repair_design, timing repair, legalization
#   top-timing     placed slack at the slow corner in func, worst paths in reports/
#   top-clean      removes the top's results
#
# The partition's abstract (LEF and Liberty per corner) is read from TOP_PARTITION_DIR, and
# the SRAM views and the abstract are made by the Makefile that includes this file.

TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TOP_PROJECT := $(abspath $(TOP_FLOW_DIR)/../..)

WORK_HOME ?= $(TOP_PROJECT)/build/orfs
VIEWS_DIR ?= $(TOP_PROJECT)/build/views
TOP_PARTITION_DIR ?= $(WORK_HOME)/results/ihp-sg13g2/pdr_egress/base
TOP_VARIANT ?= base
NUM_CORES ?= 4

TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TOP_FLOW_DIR)/config.mk WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(TOP_VARIANT) \
	PARTITION_DIR=$(TOP_PARTITION_DIR) VIEWS_DIR=$(VIEWS_DIR) NUM_CORES=$(NUM_CORES)

TOP_PARTITION_VIEWS = $(addprefix $(TOP_PARTITION_DIR)/pdr_egress,.lef _slow.lib _fast.lib)

.PHONY: top-synth top-floorplan top-place top-timing top-clean

top-synth: views $(TOP_PARTITION_VIEWS)
	$(TOP_ORFS) synth

top-floorplan: top-synth
	$(TOP_ORFS) floorplan

top-place: top-floorplan
	$(TOP_ORFS) place

top-timing: top-place
	$(TOP_ORFS) CORNERS=slow RUN_SCRIPT=$(TOP_FLOW_DIR)/timing.tcl RUN_LOG_NAME_STEM=3_7_timing run

top-clean:
	rm -rf $(foreach kind,results logs reports objects,$(WORK_HOME)/$(kind)/ihp-sg13g2/pdr_top/$(TOP_VARIANT))
