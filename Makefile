# jaleo-pdr build
#
# Partition targets (pdr_egress):
#   egress-synth       synthesis, build/orfs/results/ihp-sg13g2/pdr_egress/base/1_synth.odb and 1_2_yosys.v
#   egress-floorplan   outline, SRAMs, pins, scan flops and power grid (2_floorplan.odb)
#   egress-place       global placement, scan stitching, repair and legalization (3_place.odb)
#   egress-cts         clock trees and timing repair (4_cts.odb)
#   egress-route       global and detailed routing (5_route.odb)
#   egress-final       fill, parasitics, GDS and final reports (6_final.odb, 6_final.gds)
#   egress-eco         one timing ECO round on the routed partition, from sign-off's extraction
#   egress-views       LEF and Liberty (slow, typ, fast) of the routed partition in build/views,
#                      or of an earlier stage with EGRESS_VIEWS_STAGE=3_place (build/egress/views_3_place)
#   egress-timing      placed setup slack at the slow corner in func, worst paths in
#                      build/orfs/reports/ihp-sg13g2/pdr_egress/base/3_7_timing_clk_core.rpt
#   egress-check       constraints, macros and supplies of the placed partition, in both modes
#   egress-check-bad   the flow check on tests/cases/flow_bad.sdc and flow_bad.tcl, which must fail
#   egress-targets     floorplan and scan targets of the placed partition
#   egress-targets-bad the targets check on tests/cases/floorplan_bad.tcl, which must fail
#   clean-egress       removes the partition's flow results
#
# CI targets:
#   ci-flow            the partition through placement and every check above
#   check-floorplan    floorplan and scan targets of the placed partition, and their bad case
#   early-egress       signoff --early on the placed partition (build/egress/early)
#   early-top          signoff --early on the placed top, with views of the placed partition
#                      (build/top/early/signoff)
#
# The top level's targets are in flow/pdr_top/top.mk.

SHELL := /bin/bash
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
	@sed -n '/^#   top-/p' flow/pdr_top/top.mk

# SRAM views for the flow
# The SRAMs' Liberty files give A_DOUT a max_capacitance of 6.4e-14 in a library whose unit is
# 1 pF, which stops the resizer. The flow reads copies with the 64 fF that was meant, and the
# top's SDCs state the same limit on its table SRAMs.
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

# Timing ECO on the routed partition
# A round reads sign-off's extraction of the routed partition, repairs slew, capacitance, hold
# and setup in place, routes the changed nets and writes the result as the filled database,
# from which ORFS writes the final netlist, parasitics and GDS again. Each round starts from
# the last one's final database.
EGRESS_ECO_VARIANT ?= base
EGRESS_ECO_SOURCE ?= base
EGRESS_ECO := $(WORK_HOME)/results/ihp-sg13g2/pdr_egress/$(EGRESS_ECO_VARIANT)
EGRESS_ECO_INPUT := $(WORK_HOME)/results/ihp-sg13g2/pdr_egress/$(EGRESS_ECO_SOURCE)
EGRESS_ECO_EXTRACTION := $(EGRESS_BUILD)/extraction_$(EGRESS_ECO_SOURCE)
EGRESS_ECO_HOLD_MARGIN ?= 0.05
# The clk_half registers were clocked about 0.9 ns ahead of the clk_core registers in the
# routed partition, which broke the scan ports' skew and the register bus outputs' hold in
# shift (run record r09).
EGRESS_ECO_CLOCK_DELAY ?= clk_half 10
EGRESS_ECO_CLOCK_SLEW ?= 0.16

.PHONY: egress-eco
egress-eco: views
	@test -f $(EGRESS_ECO_INPUT)/6_final.odb || { echo "no routed partition in $(EGRESS_ECO_INPUT)"; exit 1; }
	mkdir -p $(EGRESS_BUILD) $(EGRESS_ECO)
	$(call signoff_verdict,signoff/pdr_egress.toml --only parasitics $(EGRESS_ECO_SIGNOFF_ARGS) \
	  --out $(EGRESS_ECO_EXTRACTION),$(EGRESS_BUILD)/extraction_$(EGRESS_ECO_SOURCE).log)
	cp $(EGRESS_ECO_INPUT)/6_final.odb $(EGRESS_BUILD)/eco_input.odb
	$(if $(filter-out $(EGRESS_ECO_SOURCE),$(EGRESS_ECO_VARIANT)),cp $(EGRESS_ECO_INPUT)/5_route.sdc $(EGRESS_ECO_INPUT)/6_1_fill.sdc $(EGRESS_ECO)/)
	$(EGRESS) FLOW_VARIANT=$(EGRESS_ECO_VARIANT) RUN_SCRIPT=$(CURDIR)/flow/lib/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ODB_IN=$(EGRESS_BUILD)/eco_input.odb ODB_OUT=$(EGRESS_ECO)/6_1_fill.odb \
	  SDC=$(CURDIR)/flow/constraints/pdr_egress_func.sdc ECO_HOLD_MARGIN=$(EGRESS_ECO_HOLD_MARGIN) \
	  ECO_CLOCK_DELAY="$(EGRESS_ECO_CLOCK_DELAY)" ECO_CLOCK_SLEW=$(EGRESS_ECO_CLOCK_SLEW) \
	  LIBERTY_SLOW="$(CORNER_LIBERTY_slow)" LIBERTY_FAST="$(CORNER_LIBERTY_fast)" \
	  SPEF_SLOW=$(EGRESS_ECO_EXTRACTION)/parasitics/slow_1p08V_125C.spef \
	  SPEF_FAST=$(EGRESS_ECO_EXTRACTION)/parasitics/fast_1p32V_m40C.spef run
	test -f $(EGRESS_ECO)/6_1_fill.odb
	$(EGRESS) FLOW_VARIANT=$(EGRESS_ECO_VARIANT) do-6_report do-6_final.sdc do-gds

# Partition views for the top
# Each corner's Liberty is written in a session of its own, from the routed partition unless
# EGRESS_VIEWS_STAGE names an earlier stage (whose views go to a folder of their own).
EGRESS_VIEWS_STAGE ?= 6_final
ifeq ($(EGRESS_VIEWS_STAGE),6_final)
EGRESS_VIEWS_DIR ?= $(VIEWS_DIR)
EGRESS_VIEWS_SPEF ?= $(EGRESS_RESULTS)/6_final.spef
else
EGRESS_VIEWS_DIR ?= $(EGRESS_BUILD)/views_$(EGRESS_VIEWS_STAGE)
EGRESS_VIEWS_SPEF ?=
endif
EGRESS_VIEWS := $(addprefix $(EGRESS_VIEWS_DIR)/pdr_egress,.lef _slow.lib _typ.lib _fast.lib)

# Liberty of each corner: standard cells and the SRAM copies
CORNER_LIBERTY_slow := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(addprefix $(VIEWS_DIR)/,$(filter %_slow_1p08V_125C.lib,$(SRAM_LIBS)))
CORNER_LIBERTY_typ := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(addprefix $(VIEWS_DIR)/,$(filter %_typ_1p20V_25C.lib,$(SRAM_LIBS)))
CORNER_LIBERTY_fast := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(addprefix $(VIEWS_DIR)/,$(filter %_fast_1p32V_m55C.lib,$(SRAM_LIBS)))

# Write the view of one corner in a session of its own, and the LEF with the slow one
define egress_view
	DESIGN_NAME=pdr_egress CORNER=$(1) LIBERTY="$(CORNER_LIBERTY_$(1))" PLATFORM_DIR=$(PLATFORM_DIR) \
	  ODB=$(EGRESS_RESULTS)/$(EGRESS_VIEWS_STAGE).odb SPEF=$(EGRESS_VIEWS_SPEF) \
	  SDC=flow/constraints/pdr_egress_func.sdc SCAN_ENABLE=scan_en VIEWS_OUT=$(EGRESS_VIEWS_DIR) \
	  WRITE_LEF=$(if $(filter slow,$(1)),1,0) \
	  $(OPENROAD) flow/lib/views.tcl > $(EGRESS_VIEWS_DIR)/pdr_egress_$(1).log 2>&1 \
	  || { tail -20 $(EGRESS_VIEWS_DIR)/pdr_egress_$(1).log; exit 1; }
	grep '^Wrote' $(EGRESS_VIEWS_DIR)/pdr_egress_$(1).log
endef

.PHONY: egress-views
egress-views: $(EGRESS_VIEWS)

$(EGRESS_RESULTS)/%.odb:
	@echo "$@ is missing: take the partition's flow to that stage first"; exit 1

$(EGRESS_VIEWS) &: $(EGRESS_RESULTS)/$(EGRESS_VIEWS_STAGE).odb flow/constraints/pdr_egress_func.sdc \
  flow/lib/views.tcl $(addprefix $(VIEWS_DIR)/,$(SRAM_LIBS))
	mkdir -p $(EGRESS_VIEWS_DIR)
	$(call egress_view,fast)
	$(call egress_view,typ)
	$(call egress_view,slow)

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

.PHONY: ci-flow check-floorplan
# The checks run on the database that this target placed, without a second look at the flow.
ci-flow: egress-place
	$(MAKE) --no-print-directory egress-check egress-check-bad egress-targets egress-targets-bad EGRESS_PLACED=

check-floorplan: $(EGRESS_PLACED)
	$(MAKE) --no-print-directory egress-targets egress-targets-bad EGRESS_PLACED=

# Early sign-off
# A run passes only with exit status 0 and a verdict of PASS, OPEN or PARTIAL on its last line.
define signoff_verdict
	signoff run -j 4 $(1) > $(2) 2>&1; status=$$?; cat $(2); \
	  [ $$status -eq 0 ] && tail -n 1 $(2) | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
endef

.PHONY: early-egress early-top
EARLY_EGRESS_CONFIG ?= signoff/pdr_egress.toml
EARLY_TOP_CONFIG ?= signoff/pdr_top.toml
EARLY_VIEWS := $(EGRESS_BUILD)/views_3_place
EARLY_TOP := $(CURDIR)/build/top/early

early-egress: $(EGRESS_PLACED)
	mkdir -p $(EGRESS_BUILD)
	$(call signoff_verdict,$(EARLY_EGRESS_CONFIG) --early $(EGRESS_RESULTS)/3_place.odb \
	  --out $(EGRESS_BUILD)/early,$(EGRESS_BUILD)/early.log)

# The top is placed in a variant of its own on the placed partition's views, which have the
# partition's pins and arcs, and the run reads those views in place of the routed ones.
early-top: $(EGRESS_PLACED)
	$(MAKE) --no-print-directory egress-views EGRESS_VIEWS_STAGE=3_place
	$(MAKE) --no-print-directory top-place TOP_VARIANT=early TOP_PARTITION_DIR=$(EARLY_VIEWS) \
	  EGRESS_VIEWS_STAGE=3_place
	mkdir -p $(EARLY_TOP)
	$(call signoff_verdict,$(EARLY_TOP_CONFIG) --early $(WORK_HOME)/results/ihp-sg13g2/pdr_top/early/3_place.odb \
	  -D egress_views=$(EARLY_VIEWS) --out $(EARLY_TOP)/signoff,$(EARLY_TOP)/early.log)

.PHONY: clean-egress
clean-egress:
	rm -rf $(WORK_HOME)/results/ihp-sg13g2/pdr_egress $(WORK_HOME)/logs/ihp-sg13g2/pdr_egress \
	  $(WORK_HOME)/reports/ihp-sg13g2/pdr_egress $(WORK_HOME)/objects/ihp-sg13g2/pdr_egress $(EGRESS_BUILD)

# Top level
include flow/pdr_top/top.mk

# Checks of other parts of the project
-include scripts/checks.mk

# Proofs of mutants
include formal/formal.mk
