# jaleo-pdr build
#
# Partition targets (pdr_egress):
#   egress-synth       synthesis, build/orfs/results/ihp-sg13g2/pdr_egress/base/1_synth.odb and 1_2_yosys.v
#   egress-floorplan   outline, SRAMs, pins, scan flops and power grid (2_floorplan.odb)
#   egress-place       global placement, scan stitching, repair and legalization (3_place.odb)
#   egress-cts         clock trees and timing repair (4_cts.odb)
#   egress-route       global and detailed routing (5_route.odb)
#   egress-final       fill, parasitics, GDS and final reports (6_final.odb, 6_final.gds)
#   egress-abstract    LEF and Liberty (slow, fast) of the placed partition, for the top
#   egress-timing      placed setup slack at the slow corner in func, worst paths in
#                      build/orfs/reports/ihp-sg13g2/pdr_egress/base/3_7_timing_clk_core.rpt
#   egress-check       constraints, macros and supplies of the placed partition, in both modes
#   egress-check-bad   the flow check on tests/cases/flow_bad.sdc and flow_bad.tcl, which must fail
#   egress-targets     floorplan and scan targets of the placed partition
#   egress-targets-bad the targets check on tests/cases/floorplan_bad.tcl, which must fail
#   ci-flow            the partition through placement and every check above
#   clean-egress       removes the partition's flow results
#
# The top level's targets are in flow/pdr_top/top.mk.

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
WORK_HOME := $(CURDIR)/build/orfs
VIEWS_DIR := $(CURDIR)/build/views
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
OPENROAD = openroad -no_init -exit -threads $(NUM_CORES)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile WORK_HOME=$(WORK_HOME) NUM_CORES=$(NUM_CORES)

.PHONY: help
help:
	@sed -n '/^# Partition targets/,/^# The top/p' Makefile

# SRAM views for the flow
# The SRAMs' Liberty files give A_DOUT a max_capacitance of 6.4e-14 in a library whose unit is
# 1 pF, which stops the resizer. The flow reads copies with the 64 fF that was meant, and the
# SDCs state the same limit on those pins.
SRAM_LIBS := $(notdir $(wildcard $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_256x*_c2_bm_bist_*.lib))

$(VIEWS_DIR)/%.lib: $(PLATFORM_DIR)/lib/%.lib
	mkdir -p $(@D)
	sed 's/max_capacitance  *: *"6.4e-14"/max_capacitance : 0.064/' $< > $@
	grep -q 'max_capacitance : 0.064' $@

.PHONY: views
views: $(addprefix $(VIEWS_DIR)/,$(SRAM_LIBS))

# Egress partition
EGRESS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/pdr_egress/config.mk VIEWS_DIR=$(VIEWS_DIR)
EGRESS_RESULTS := $(WORK_HOME)/results/ihp-sg13g2/pdr_egress/base
EGRESS_BUILD := $(CURDIR)/build/egress
EGRESS_LIBERTY = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(addprefix $(VIEWS_DIR)/,$(filter %_slow_1p08V_125C.lib,$(SRAM_LIBS)))
EGRESS_PLACED ?= egress-place
EGRESS_CHECK = ODB=$(EGRESS_RESULTS)/3_place.odb LIBERTY="$(EGRESS_LIBERTY)" CONFIG=flow/pdr_egress/config.mk

# Start the flow afresh when a setting, hook or constraint changes, since ORFS follows only
# the RTL and the SDC from one stage to the next.
EGRESS_SETTINGS := $(wildcard flow/pdr_egress/*) flow/constraints/pdr_egress_func.sdc
EGRESS_STAMP := $(EGRESS_BUILD)/settings.stamp

$(EGRESS_STAMP): $(EGRESS_SETTINGS)
	$(EGRESS) clean_all
	mkdir -p $(@D)
	touch $@

.PHONY: egress-synth egress-floorplan egress-place egress-cts egress-route egress-final
egress-synth: views $(EGRESS_STAMP)
	$(EGRESS) synth

egress-floorplan: views $(EGRESS_STAMP)
	$(EGRESS) floorplan

egress-place: views $(EGRESS_STAMP)
	$(EGRESS) place

egress-cts: views $(EGRESS_STAMP)
	$(EGRESS) cts

egress-route: views $(EGRESS_STAMP)
	$(EGRESS) route

egress-final: views $(EGRESS_STAMP)
	$(EGRESS) finish

# Abstract of the placed partition for the top
# Each corner's view is written in a session of its own, because with both corners loaded the
# fast view gets the slow corner's clock to output.
EGRESS_ABSTRACT := $(addprefix $(EGRESS_RESULTS)/pdr_egress,.lef _slow.lib _fast.lib)

.PHONY: egress-abstract FORCE
egress-abstract: $(EGRESS_ABSTRACT)

$(EGRESS_RESULTS)/3_place.odb: FORCE views $(EGRESS_STAMP)
	$(EGRESS) place

$(EGRESS_ABSTRACT) &: $(EGRESS_RESULTS)/3_place.odb
	$(EGRESS) ABSTRACT_SOURCE=3_place CORNERS=slow do-generate_abstract
	$(EGRESS) ABSTRACT_SOURCE=3_place CORNERS=fast do-generate_abstract

.PHONY: egress-timing egress-check egress-check-bad egress-targets egress-targets-bad
egress-timing: egress-place
	$(EGRESS) CORNERS=slow RUN_SCRIPT=$(CURDIR)/flow/pdr_egress/timing.tcl RUN_LOG_NAME_STEM=3_7_timing run

egress-check: $(EGRESS_PLACED)
	$(EGRESS_CHECK) SDC=flow/constraints/pdr_egress_func.sdc $(OPENROAD) scripts/check_flow.tcl
	$(EGRESS_CHECK) SDC=flow/constraints/pdr_egress_shift.sdc $(OPENROAD) scripts/check_flow.tcl

egress-targets: $(EGRESS_PLACED)
	$(EGRESS_CHECK) $(OPENROAD) scripts/check_floorplan.tcl

# Each bad case edits the placed partition in memory, and the check must then report every fault.
egress-check-bad: $(EGRESS_PLACED)
	mkdir -p $(EGRESS_BUILD)
	if $(EGRESS_CHECK) SDC=tests/cases/flow_bad.sdc EDIT=tests/cases/flow_bad.tcl $(OPENROAD) \
	  scripts/check_flow.tcl > $(EGRESS_BUILD)/check_bad.log; then \
	  cat $(EGRESS_BUILD)/check_bad.log; echo "the flow check passed a bad partition"; exit 1; \
	fi
	grep '^FAIL: .* match nothing' $(EGRESS_BUILD)/check_bad.log
	grep '^FAIL: .* unconstrained endpoints' $(EGRESS_BUILD)/check_bad.log
	grep '^FAIL: macros .* overlap' $(EGRESS_BUILD)/check_bad.log
	grep '^FAIL: .* supply pins are unconnected' $(EGRESS_BUILD)/check_bad.log
	@echo "the flow check rejects tests/cases/flow_bad.sdc and flow_bad.tcl, as it must"

egress-targets-bad: $(EGRESS_PLACED)
	mkdir -p $(EGRESS_BUILD)
	if $(EGRESS_CHECK) EDIT=tests/cases/floorplan_bad.tcl $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(EGRESS_BUILD)/targets_bad.log; then \
	  cat $(EGRESS_BUILD)/targets_bad.log; echo "the targets check passed a bad floorplan"; exit 1; \
	fi
	grep '^FAIL: .* is placed R0, not MX' $(EGRESS_BUILD)/targets_bad.log
	grep '^FAIL: .* within an SRAM keep-out' $(EGRESS_BUILD)/targets_bad.log
	grep '^FAIL: port bc_valid is not on the north edge' $(EGRESS_BUILD)/targets_bad.log
	grep '^FAIL: chain 1 splits' $(EGRESS_BUILD)/targets_bad.log
	@echo "the targets check rejects tests/cases/floorplan_bad.tcl, as it must"

.PHONY: ci-flow
# The checks run on the database that this target placed, without a second look at the flow.
ci-flow: egress-place
	$(MAKE) --no-print-directory egress-check egress-check-bad egress-targets egress-targets-bad EGRESS_PLACED=

.PHONY: clean-egress
clean-egress:
	rm -rf $(WORK_HOME)/results/ihp-sg13g2/pdr_egress $(WORK_HOME)/logs/ihp-sg13g2/pdr_egress \
	  $(WORK_HOME)/reports/ihp-sg13g2/pdr_egress $(WORK_HOME)/objects/ihp-sg13g2/pdr_egress $(EGRESS_BUILD)

# Top level
include flow/pdr_top/top.mk
