# Top level targets
#
#   top-synth      synthesis, partition as a black box (results/.../pdr_top/base/1_synth.odb)
#   top-floorplan  outline, partitions, table SRAMs, pins, scan flops and power grid
#   top-place      global placement, scan stitching, repair_design, timing repair, legalization
#   top-timing     placed slack at the slow corner, worst paths in reports/.../3_place_timing_slow.rpt
#   top-cts        clock trunks to the partitions' pins, local trees, then timing repair
#   top-trunk      clock arrival along the trunks and at the pins, both modes and corners
#                  (TRUNK_STAGE=4_cts by default, 6_final reads the final extraction)
#   top-route      antenna diodes at the partitions, global and detailed routing
#   top-final      fill, parasitics, GDS and final reports, then top-checks and top-final-timing
#   top-final-timing  slack of the final top in func, one session a corner (6_final_timing_*.rpt)
#   top-checks     diodes at every partition pin, and TopMetal2 spacing, of the final top
#   top-checks-bad the diode check on tests/cases/partition_diode_missing.tcl, which must fail
#   top-clean      removes the top's results
#
# The partition's views (LEF and Liberty per corner) are read from TOP_PARTITION_DIR, which
# the Makefile that includes this file fills with egress-views. The top always runs on four
# threads.

TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TOP_PROJECT := $(abspath $(TOP_FLOW_DIR)/../..)

BUILD ?= $(TOP_PROJECT)/build
WORK_HOME ?= $(BUILD)/orfs
VIEWS_DIR ?= $(BUILD)/views
TOP_PARTITION_DIR ?= $(VIEWS_DIR)
TOP_VARIANT ?= base
TOP_NUM_CORES := 4
TOP_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/pdr_top/$(TOP_VARIANT)
TOP_BUILD = $(BUILD)/top/$(TOP_VARIANT)
TOP_FINAL ?= top-final

TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TOP_FLOW_DIR)/config.mk WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(TOP_VARIANT) \
	PARTITION_DIR=$(TOP_PARTITION_DIR) VIEWS_DIR=$(VIEWS_DIR) NUM_CORES=$(TOP_NUM_CORES)

TOP_PARTITION_VIEWS = $(addprefix $(TOP_PARTITION_DIR)/pdr_egress,.lef _slow.lib _typ.lib _fast.lib)

# Start the top afresh when a setting, hook, constraint or partition view changes, since ORFS
# follows only the RTL and the SDC from one stage to the next.
TOP_SETTINGS = $(wildcard $(TOP_FLOW_DIR)/*.tcl $(TOP_FLOW_DIR)/*.sdc) $(TOP_FLOW_DIR)/config.mk \
	$(if $(filter-out base,$(VARIANT)),$(wildcard $(TOP_FLOW_DIR)/$(VARIANT)/*)) \
	$(wildcard $(TOP_PROJECT)/flow/constraints/pdr_top_*.sdc) $(TOP_PARTITION_VIEWS)
TOP_STAMP = $(TOP_BUILD)/settings.stamp

$(TOP_STAMP): $(TOP_SETTINGS)
	$(TOP_ORFS) clean_all
	mkdir -p $(@D)
	touch $@

.PHONY: top-synth top-floorplan top-place top-timing top-cts top-route top-final top-clean

top-synth: views $(TOP_STAMP)
	$(TOP_ORFS) synth

top-floorplan: top-synth
	$(TOP_ORFS) floorplan

top-place: top-floorplan
	$(TOP_ORFS) place

top-timing: top-place
	$(TOP_ORFS) CORNERS=slow TIMING_STAGE=3_place RUN_SCRIPT=$(TOP_FLOW_DIR)/timing.tcl \
	  RUN_LOG_NAME_STEM=3_7_timing run

# Time the final top as sign-off does, with one corner loaded in each session
.PHONY: top-final-timing
top-final-timing: $(TOP_FINAL)
	for corner in slow typ fast; do \
	  $(TOP_ORFS) CORNERS=$$corner TIMING_STAGE=6_final RUN_SCRIPT=$(TOP_FLOW_DIR)/timing.tcl \
	    RUN_LOG_NAME_STEM=6_timing_$$corner run | grep -E '^Worst|^worst|^tns' || exit 1; \
	done

top-cts: top-place
	$(TOP_ORFS) cts

# Report the trunks in one session for each mode and corner
TRUNK_STAGE ?= 4_cts
.PHONY: top-trunk
top-trunk:
	for mode in func shift; do for corner in slow fast; do \
	  $(TOP_ORFS) CORNERS=$$corner TIMING_STAGE=$(TRUNK_STAGE) TRUNK_MODE=$$mode \
	    RUN_SCRIPT=$(TOP_FLOW_DIR)/trunk_report.tcl RUN_LOG_NAME_STEM=$(TRUNK_STAGE)_trunk_$${mode}_$$corner run \
	    | grep -E '^Trunks|^trunk_|^clk_|top registers|^worst' || exit 1; \
	done; done

top-route: top-cts
	$(TOP_ORFS) route

top-final: top-route
	$(TOP_ORFS) finish
	$(MAKE) --no-print-directory top-checks top-final-timing TOP_FINAL=

# Layout checks of the final top
# TopMetal2 spacing is the project's check in scripts/checks.mk, pointed at this variant.
TOP_DIODES = ODB=$(TOP_RESULTS)/6_final.odb openroad -no_init -exit -threads $(TOP_NUM_CORES) \
	$(TOP_PROJECT)/flow/lib/partition_diodes.tcl

.PHONY: top-checks top-checks-bad
top-checks: $(TOP_FINAL)
	mkdir -p $(TOP_BUILD)
	$(TOP_DIODES) | tee $(TOP_BUILD)/diodes.log; test $${PIPESTATUS[0]} -eq 0
	$(MAKE) --no-print-directory topmetal2-spacing CHECKS_TOP_RESULTS=$(TOP_RESULTS)

top-checks-bad: $(TOP_FINAL)
	mkdir -p $(TOP_BUILD)
	if EDIT=$(TOP_PROJECT)/tests/cases/partition_diode_missing.tcl $(TOP_DIODES) > $(TOP_BUILD)/diodes_bad.log; then \
	  cat $(TOP_BUILD)/diodes_bad.log; echo "the diode check passed a partition pin without a diode"; exit 1; \
	fi
	grep '^FAIL: u_egress_0/bc_valid has no diode' $(TOP_BUILD)/diodes_bad.log
	@echo "the diode check rejects tests/cases/partition_diode_missing.tcl, as it must"

top-clean:
	rm -rf $(foreach kind,results logs reports objects,$(WORK_HOME)/$(kind)/ihp-sg13g2/pdr_top/$(TOP_VARIANT)) $(TOP_BUILD)
