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
#   egress-closed      the partition to GDS with one ECO round, which a second call does not repeat
#   egress-views       LEF and Liberty (slow, typ, fast) of the routed partition in build/views,
#                      or of an earlier stage with EGRESS_VIEWS_STAGE=3_place (build/egress/views_3_place)
#   egress-wires       placement and global-route wire estimates against sign-off's extraction of the
#                      routed partition (build/egress/wires/table.txt)
#   egress-antennas    the antenna areas of the abstract's pins against the layout of that stage
#   egress-antennas-bad the antenna check on tests/cases/lef_antenna_dropped.sed, which must fail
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
# The top level's targets are in flow/pdr_top/top.mk, and the bad case of the bench's
# concurrency tests (concurrency-bad) is in tb/concurrency.mk.

SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4

# Flow variant
# VARIANT=base builds release 1.1 in build/. Another variant builds in build/VARIANT, with the
# settings in flow/pdr_egress/VARIANT and flow/pdr_top/VARIANT on top of the base ones, and is
# judged by signoff/pdr_egress_VARIANT.toml and signoff/pdr_top_VARIANT.toml.
VARIANT ?= base
export VARIANT
ifeq ($(VARIANT),base)
BUILD := $(CURDIR)/build
SIGNOFF_EGRESS_CONFIG := signoff/pdr_egress.toml
SIGNOFF_TOP_CONFIG := signoff/pdr_top.toml
else
BUILD := $(CURDIR)/build/$(VARIANT)
SIGNOFF_EGRESS_CONFIG := signoff/pdr_egress_$(VARIANT).toml
SIGNOFF_TOP_CONFIG := signoff/pdr_top_$(VARIANT).toml
endif
WORK_HOME := $(BUILD)/orfs
VIEWS_DIR := $(BUILD)/views
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
OPENROAD = openroad -no_init -exit -threads $(NUM_CORES)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile WORK_HOME=$(WORK_HOME) NUM_CORES=$(NUM_CORES)

.PHONY: help
help:
	@sed -n '/^# Partition targets/,/^# The top/p' Makefile
	@sed -n '/^#   top-/p' flow/pdr_top/top.mk
	@sed -n '/^#   [a-z]/,/^$$/p' scripts/checks.mk scripts/census.mk scripts/signoff.mk scripts/handoff.mk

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
EGRESS_BUILD := $(BUILD)/egress
EGRESS_LIBERTY = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(addprefix $(VIEWS_DIR)/,$(filter %_slow_1p08V_125C.lib,$(SRAM_LIBS)))
EGRESS_PLACED ?= egress-place
EGRESS_CHECK = ODB=$(EGRESS_RESULTS)/3_place.odb LIBERTY="$(EGRESS_LIBERTY)" CONFIG=flow/pdr_egress/config.mk

# Start the flow afresh when a setting, hook or constraint changes, since ORFS follows only
# the RTL and the SDC from one stage to the next.
EGRESS_SETTINGS := $(wildcard flow/pdr_egress/*.tcl flow/pdr_egress/*.mk) flow/constraints/pdr_egress_func.sdc \
  $(if $(filter-out base,$(VARIANT)),$(wildcard flow/pdr_egress/$(VARIANT)/*))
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
EGRESS_ECO_SIGNOFF_ARGS ?= -D egress_results=$(EGRESS_ECO_INPUT)
EGRESS_ECO_HOLD_MARGIN ?= 0.05
# A round makes up to four passes, and ends early at a pass that changes no net. In run r19,
# two passes left setup at -0.08 ns on 156 changed nets, so the round goes on while nets change.
EGRESS_ECO_PASSES ?= 4
EGRESS_ECO_LOG ?= 6_0_eco
# The tree step delays the divided clocks to the core clock's latency, so the ECO adds no
# clock delay unless this names a port and a number of buffers (run record r13 used clk_half 10).
EGRESS_ECO_CLOCK_DELAY ?=
# A register's clock pin goes behind a split buffer above this slew at the slow corner. Sign-off
# holds clock pins to 150 ps at the typical corner; on r21's routed partition the pins between
# 0.16 and 0.18 ns at slow read at most 0.131 ns at typical, and the split put one of them, a link
# output register, 0.04 ns later and over the scan clock's port skew limit.
EGRESS_ECO_CLOCK_SLEW ?= 0.18
# Clock pins above this slew (ns, slow corner) move to a near leaf net of their own tree where
# one is within reach; on r21's partition the link output register at 0.165 ns stood 0.603 ns
# after the mean of the port registers without its split.
EGRESS_ECO_CLOCK_REWIRE_SLEW ?= 0.15
# Drivers on the worst path of an endpoint below this setup slack (ns) whose slew exceeds the
# second figure (ns, slow corner) get a stronger drive in each pass.
EGRESS_ECO_WEAK_SLACK ?= 0.1
EGRESS_ECO_WEAK_SLEW ?= 0.6
# A lone far clock pin moves to a leaf net of its own tree whose driver stands within this
# reach (um), where that net keeps at most the fanout limit of loads.
EGRESS_ECO_CLOCK_REACH ?= 150
EGRESS_ECO_CLOCK_FANOUT ?= 8
# Cross-clock margins for the top's trunks, which the partition's sign-off does not read
EGRESS_ECO_SDC := flow/constraints/pdr_egress_eco.sdc
PDK_ROOT ?= /opt/pdk
RCX_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

.PHONY: egress-eco
egress-eco: views
	@test -f $(EGRESS_ECO_INPUT)/6_final.odb || { echo "no routed partition in $(EGRESS_ECO_INPUT)"; exit 1; }
	mkdir -p $(EGRESS_BUILD) $(EGRESS_ECO)
	$(call signoff_verdict,$(SIGNOFF_EGRESS_CONFIG) --only parasitics $(EGRESS_ECO_SIGNOFF_ARGS) \
	  --out $(EGRESS_ECO_EXTRACTION),$(EGRESS_BUILD)/extraction_$(EGRESS_ECO_SOURCE).log)
	cp $(EGRESS_ECO_INPUT)/6_final.odb $(EGRESS_BUILD)/eco_input.odb
	$(if $(filter-out $(EGRESS_ECO_SOURCE),$(EGRESS_ECO_VARIANT)),cp $(EGRESS_ECO_INPUT)/5_route.sdc $(EGRESS_ECO_INPUT)/6_1_fill.sdc $(EGRESS_ECO)/)
	$(EGRESS) FLOW_VARIANT=$(EGRESS_ECO_VARIANT) RUN_SCRIPT=$(CURDIR)/flow/lib/eco.tcl RUN_LOG_NAME_STEM=$(EGRESS_ECO_LOG) \
	  ODB_IN=$(EGRESS_BUILD)/eco_input.odb ODB_OUT=$(EGRESS_ECO)/6_1_fill.odb \
	  SDC=$(CURDIR)/flow/constraints/pdr_egress_func.sdc ECO_HOLD_MARGIN=$(EGRESS_ECO_HOLD_MARGIN) \
	  ECO_CLOCK_DELAY="$(EGRESS_ECO_CLOCK_DELAY)" ECO_CLOCK_SLEW=$(EGRESS_ECO_CLOCK_SLEW) \
	  ECO_WEAK_SLACK=$(EGRESS_ECO_WEAK_SLACK) ECO_WEAK_SLEW=$(EGRESS_ECO_WEAK_SLEW) \
	  ECO_CLOCK_REACH=$(EGRESS_ECO_CLOCK_REACH) ECO_CLOCK_FANOUT=$(EGRESS_ECO_CLOCK_FANOUT) \
	  ECO_CLOCK_REWIRE_SLEW=$(EGRESS_ECO_CLOCK_REWIRE_SLEW) \
	  ECO_SDC=$(CURDIR)/$(EGRESS_ECO_SDC) \
	  ECO_PASSES=$(EGRESS_ECO_PASSES) ECO_RCX_RULES=$(RCX_RULES) \
	  LIBERTY_SLOW="$(CORNER_LIBERTY_slow)" LIBERTY_FAST="$(CORNER_LIBERTY_fast)" \
	  SPEF_SLOW=$(EGRESS_ECO_EXTRACTION)/parasitics/slow_1p08V_125C.spef \
	  SPEF_FAST=$(EGRESS_ECO_EXTRACTION)/parasitics/fast_1p32V_m40C.spef run
	test -f $(EGRESS_ECO)/6_1_fill.odb
	$(EGRESS) FLOW_VARIANT=$(EGRESS_ECO_VARIANT) do-6_report do-6_final.sdc do-gds

# Wire correlation
# Compares the placement and global-route estimates of a routed partition, with the platform's
# and the partition's wire values, against sign-off's slow extraction, net by net and on the
# worst 100 setup endpoints. The reroute step routes the nets afresh in place of the guides
# kept in the database. The table goes to build/egress/wires/table.txt.
WIRES_RESULTS ?= $(EGRESS_RESULTS)
WIRES_SPEF ?= $(BUILD)/signoff/pdr_egress/parasitics/slow_1p08V_125C.spef
WIRES_BUILD := $(EGRESS_BUILD)/wires
WIRES_RC := platform:$(PLATFORM_DIR)/setRC.tcl fitted:$(CURDIR)/flow/lib/wire_rc.tcl
WIRES_STEPS := place:placement groute:global_routing reroute:global_routing
WIRES_RUN = PLATFORM_DIR=$(PLATFORM_DIR) LIBERTY="$(EGRESS_LIBERTY)" ODB=$(WIRES_RESULTS)/6_final.odb \
  SDC=$(CURDIR)/flow/constraints/pdr_egress_func.sdc $(OPENROAD) scripts/wire_correlation.tcl
wires_word = $(word $(2),$(subst :, ,$(1)))
wires_name = $(call wires_word,$(1),1)-$(call wires_word,$(2),1)

.PHONY: egress-wires
egress-wires: views
	@test -f $(WIRES_SPEF) || { echo "no extraction at $(WIRES_SPEF)"; exit 1; }
	mkdir -p $(WIRES_BUILD)
	PARASITICS=extracted SPEF=$(WIRES_SPEF) OUT=$(WIRES_BUILD)/extracted $(WIRES_RUN) > $(WIRES_BUILD)/extracted.log
	python3 scripts/wire_correlation.py --extracted-paths $(WIRES_BUILD)/extracted/worst.rpt \
	  --write-endpoints $(WIRES_BUILD)/paths.txt
	$(foreach rc,$(WIRES_RC),$(foreach step,$(WIRES_STEPS), \
	  PARASITICS=$(call wires_word,$(step),2) REROUTE=$(if $(filter reroute:%,$(step)),1,0) \
	  RC_TCL=$(call wires_word,$(rc),2) ENDPOINTS=$(WIRES_BUILD)/paths.txt \
	  OUT=$(WIRES_BUILD)/$(call wires_name,$(rc),$(step)) \
	  $(WIRES_RUN) > $(WIRES_BUILD)/$(call wires_name,$(rc),$(step)).log &&)) true
	python3 scripts/wire_correlation.py --def $(WIRES_RESULTS)/6_final.def --extracted $(WIRES_SPEF) \
	  $(foreach rc,$(WIRES_RC),$(foreach step,$(WIRES_STEPS),$(call wires_name,$(rc),$(step)):$(call wires_word,$(step),2))) \
	  --guides $(WIRES_BUILD)/fitted-reroute/guides.tsv --folder $(WIRES_BUILD) \
	  --extracted-paths $(WIRES_BUILD)/extracted/worst.rpt --table $(WIRES_BUILD)/table.txt
	grep -H "worst slack\|tns\|below zero" $(WIRES_BUILD)/*.log
	cat $(WIRES_BUILD)/table.txt

# Routed partition with its timing ECO
# make signoff takes the partition through one ECO round, whose passes are in the script. The
# stamp holds the checksum of the routed database that the round started from, so that the
# round is not repeated on its own result, and the checksums of the ECO's scripts and settings,
# so that a changed ECO runs again from the routed database.
EGRESS_ECO_STAMP := $(EGRESS_BUILD)/eco.stamp
# A final pass then runs once on the round's result, from sign-off's extraction of it. Its
# clock step finds the clock nets that the round routed again: in run r23 two dequeue
# registers that the round left in place read 184.66 ps of clock slew at typical, against
# 150, after their net was rerouted.
EGRESS_ECO_FINAL_STAMP := $(EGRESS_BUILD)/eco_final.stamp
# A hold pass then runs once on the final pass's result, with larger cross-clock hold margins
# for the scan hops out of clk_quarter (pdr_egress_eco_hold.sdc). A changed hold pass starts
# again from the routed partition, so that the chain is always round, final pass, hold pass.
EGRESS_ECO_HOLD_STAMP := $(EGRESS_BUILD)/eco_hold.stamp
EGRESS_ECO_HOLD_SDC := flow/constraints/pdr_egress_eco_hold.sdc
EGRESS_ECO_SCRIPTS := flow/lib/eco.tcl flow/lib/eco_extract.tcl $(EGRESS_ECO_SDC)
EGRESS_ECO_SETTINGS = $(EGRESS_ECO_HOLD_MARGIN) $(EGRESS_ECO_PASSES) $(EGRESS_ECO_CLOCK_DELAY) \
  $(EGRESS_ECO_CLOCK_SLEW) $(EGRESS_ECO_WEAK_SLACK) $(EGRESS_ECO_WEAK_SLEW) $(EGRESS_ECO_CLOCK_REACH) \
  $(EGRESS_ECO_CLOCK_FANOUT) $(EGRESS_ECO_CLOCK_REWIRE_SLEW)

.PHONY: egress-closed
egress-closed: egress-final
	if test -f $(EGRESS_ECO_HOLD_STAMP) && ! sha256sum --check --status $(EGRESS_ECO_HOLD_STAMP); then \
	  rm -f $(EGRESS_ECO_STAMP) $(EGRESS_ECO_HOLD_STAMP); \
	fi
	if ! { test -f $(EGRESS_ECO_STAMP) && sha256sum --check --status $(EGRESS_ECO_STAMP) \
	       && grep -qxF 'settings $(strip $(EGRESS_ECO_SETTINGS))' $(EGRESS_ECO_STAMP).settings; }; then \
	  test ! -f $(EGRESS_ECO_STAMP) || test -f $(EGRESS_ECO_STAMP).route \
	    || { echo "$(EGRESS_RESULTS) holds a finished ECO but not the routed partition before it; run make clean-egress"; exit 1; }; \
	  test ! -f $(EGRESS_ECO_STAMP).route || cp $(EGRESS_ECO_STAMP).route $(EGRESS_RESULTS)/6_final.odb; \
	  cp $(EGRESS_RESULTS)/6_final.odb $(EGRESS_ECO_STAMP).route && \
	  $(MAKE) --no-print-directory egress-eco && \
	  sha256sum $(EGRESS_RESULTS)/5_route.odb $(EGRESS_ECO_SCRIPTS) > $(EGRESS_ECO_STAMP) && \
	  echo 'settings $(strip $(EGRESS_ECO_SETTINGS))' > $(EGRESS_ECO_STAMP).settings && \
	  rm -f $(EGRESS_ECO_FINAL_STAMP) $(EGRESS_ECO_HOLD_STAMP); \
	fi
	if ! { test -f $(EGRESS_ECO_HOLD_STAMP) || { test -f $(EGRESS_ECO_FINAL_STAMP) \
	       && sha256sum --check --status $(EGRESS_ECO_FINAL_STAMP); }; }; then \
	  $(MAKE) --no-print-directory egress-eco EGRESS_ECO_PASSES=1 EGRESS_ECO_LOG=6_0_eco_final && \
	  sha256sum $(EGRESS_RESULTS)/6_final.odb > $(EGRESS_ECO_FINAL_STAMP); \
	fi
	if ! { test -f $(EGRESS_ECO_HOLD_STAMP) && sha256sum --check --status $(EGRESS_ECO_HOLD_STAMP); }; then \
	  $(MAKE) --no-print-directory egress-eco EGRESS_ECO_PASSES=1 EGRESS_ECO_LOG=6_0_eco_hold \
	    EGRESS_ECO_SDC=$(EGRESS_ECO_HOLD_SDC) && \
	  sha256sum $(EGRESS_RESULTS)/6_final.odb $(EGRESS_ECO_HOLD_SDC) flow/lib/eco.tcl > $(EGRESS_ECO_HOLD_STAMP); \
	fi

# Partition views for the top
# Each corner's Liberty is written in a session of its own, from the routed partition unless
# EGRESS_VIEWS_STAGE names an earlier stage (whose views go to a folder of their own).
EGRESS_VIEWS_STAGE ?= 6_final
# A routed partition's views read sign-off's extraction of their own corner, which scales the
# capacitance by corner (1.12 slow, 0.88 fast), from a parasitics run on the final database.
EGRESS_VIEWS_EXTRACTION := $(EGRESS_BUILD)/extraction_views
ifeq ($(EGRESS_VIEWS_STAGE),6_final)
EGRESS_VIEWS_DIR ?= $(VIEWS_DIR)
egress_view_spef = $(EGRESS_VIEWS_EXTRACTION)/parasitics/$(filter $(1)_%,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C).spef
else
EGRESS_VIEWS_DIR ?= $(EGRESS_BUILD)/views_$(EGRESS_VIEWS_STAGE)
egress_view_spef =
endif
EGRESS_VIEWS := $(addprefix $(EGRESS_VIEWS_DIR)/pdr_egress,.lef _slow.lib _typ.lib _fast.lib)

# Liberty of each corner: standard cells and the SRAM copies
CORNER_LIBERTY_slow := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(addprefix $(VIEWS_DIR)/,$(filter %_slow_1p08V_125C.lib,$(SRAM_LIBS)))
CORNER_LIBERTY_typ := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(addprefix $(VIEWS_DIR)/,$(filter %_typ_1p20V_25C.lib,$(SRAM_LIBS)))
CORNER_LIBERTY_fast := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(addprefix $(VIEWS_DIR)/,$(filter %_fast_1p32V_m55C.lib,$(SRAM_LIBS)))

# Reference of the views' arcs
LIBERTY_COMMENT := Arcs count from the clock pins, with the block's own clock trees propagated and no \
  source latency. The integration notes give the port budgets and their reference.

# Write the view of one corner in a session of its own, and the LEF with the slow one
define egress_view
	DESIGN_NAME=pdr_egress CORNER=$(1) LIBERTY="$(CORNER_LIBERTY_$(1))" PLATFORM_DIR=$(PLATFORM_DIR) \
	  LIBERTY_COMMENT="$(LIBERTY_COMMENT)" \
	  ODB=$(EGRESS_RESULTS)/$(EGRESS_VIEWS_STAGE).odb SPEF=$(call egress_view_spef,$(1)) \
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

# OpenROAD's abstract has no antenna values, so the pins' gate and diffusion areas are added
# from the layout. Without them the top's antenna check skips every partition input.
$(EGRESS_VIEWS) &: $(EGRESS_RESULTS)/$(EGRESS_VIEWS_STAGE).odb flow/constraints/pdr_egress_func.sdc \
  flow/lib/views.tcl flow/lib/lef_antennas.py $(addprefix $(VIEWS_DIR)/,$(SRAM_LIBS))
	mkdir -p $(EGRESS_VIEWS_DIR) $(EGRESS_BUILD)
	$(if $(filter 6_final,$(EGRESS_VIEWS_STAGE)),$(call signoff_verdict,$(SIGNOFF_EGRESS_CONFIG) --only parasitics \
	  -D egress_results=$(EGRESS_RESULTS) \
	  --out $(EGRESS_VIEWS_EXTRACTION),$(EGRESS_BUILD)/extraction_views.log))
	$(call egress_view,fast)
	$(call egress_view,typ)
	$(call egress_view,slow)
	ODB=$(EGRESS_RESULTS)/$(EGRESS_VIEWS_STAGE).odb LEF=$(EGRESS_VIEWS_DIR)/pdr_egress.lef \
	  openroad -python -no_init -exit flow/lib/lef_antennas.py 2>&1 | tee -a $(EGRESS_VIEWS_DIR)/pdr_egress_slow.log \
	  | grep -E '^(Wrote|FAIL)'; test $${PIPESTATUS[0]} -eq 0
	sha256sum $(EGRESS_RESULTS)/$(EGRESS_VIEWS_STAGE).odb > $(EGRESS_VIEWS_DIR)/pdr_egress.source.sha256

# Antenna areas in the partition's abstract against its layout
EGRESS_ANTENNAS = ODB=$(EGRESS_RESULTS)/$(EGRESS_VIEWS_STAGE).odb TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef \
  openroad -python -no_init -exit scripts/check_lef_antennas.py

# make signoff empties EGRESS_VIEWS_NEEDED to check the views that it judged as they are.
EGRESS_VIEWS_NEEDED ?= $(EGRESS_VIEWS)

.PHONY: egress-antennas egress-antennas-bad
egress-antennas: $(EGRESS_VIEWS_NEEDED)
	set -o pipefail; LEF=$(EGRESS_VIEWS_DIR)/pdr_egress.lef $(EGRESS_ANTENNAS) 2>&1 \
	  | tee $(EGRESS_VIEWS_DIR)/pdr_egress_antennas.log | grep -E '^(FAIL|pass|lef_antennas)'

# The abstract with the gate area of bc_valid left out
egress-antennas-bad: $(EGRESS_VIEWS_NEEDED)
	mkdir -p $(EGRESS_BUILD)/bad
	sed -f tests/cases/lef_antenna_dropped.sed $(EGRESS_VIEWS_DIR)/pdr_egress.lef > $(EGRESS_BUILD)/bad/pdr_egress.lef
	if LEF=$(EGRESS_BUILD)/bad/pdr_egress.lef $(EGRESS_ANTENNAS) > $(EGRESS_BUILD)/bad/antennas.log 2>&1; then \
	  cat $(EGRESS_BUILD)/bad/antennas.log; echo "the antenna check passed an abstract without a pin's area"; exit 1; \
	fi
	grep '^FAIL: pin bc_valid has no ANTENNAGATEAREA' $(EGRESS_BUILD)/bad/antennas.log
	grep '^lef_antennas: 1 failures' $(EGRESS_BUILD)/bad/antennas.log
	@echo "the antenna check rejects tests/cases/lef_antenna_dropped.sed, as it must"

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
EARLY_EGRESS_CONFIG ?= $(SIGNOFF_EGRESS_CONFIG)
EARLY_TOP_CONFIG ?= $(SIGNOFF_TOP_CONFIG)
EARLY_VIEWS := $(EGRESS_BUILD)/views_3_place
EARLY_TOP := $(BUILD)/top/early

early-egress: $(EGRESS_PLACED)
	mkdir -p $(EGRESS_BUILD)
	$(call signoff_verdict,$(EARLY_EGRESS_CONFIG) --early $(EGRESS_RESULTS)/3_place.odb \
	  -D egress_results=$(EGRESS_RESULTS) \
	  --out $(EGRESS_BUILD)/early,$(EGRESS_BUILD)/early.log)

# The top is placed in a variant of its own on the placed partition's views, which have the
# partition's pins and arcs, and the run reads those views in place of the routed ones.
early-top: $(EGRESS_PLACED)
	$(MAKE) --no-print-directory egress-views EGRESS_VIEWS_STAGE=3_place
	$(MAKE) --no-print-directory top-place TOP_VARIANT=early TOP_PARTITION_DIR=$(EARLY_VIEWS) \
	  EGRESS_VIEWS_STAGE=3_place
	mkdir -p $(EARLY_TOP)
	$(call signoff_verdict,$(EARLY_TOP_CONFIG) --early $(WORK_HOME)/results/ihp-sg13g2/pdr_top/early/3_place.odb \
	  -D egress_views=$(EARLY_VIEWS) -D egress_results=$(EGRESS_RESULTS) \
	  --out $(EARLY_TOP)/signoff,$(EARLY_TOP)/early.log)

.PHONY: clean-egress
clean-egress:
	rm -rf $(WORK_HOME)/results/ihp-sg13g2/pdr_egress $(WORK_HOME)/logs/ihp-sg13g2/pdr_egress \
	  $(WORK_HOME)/reports/ihp-sg13g2/pdr_egress $(WORK_HOME)/objects/ihp-sg13g2/pdr_egress $(EGRESS_BUILD)

# Top level
include flow/pdr_top/top.mk

# Checks of other parts of the project
-include scripts/checks.mk

# Clock network census
include scripts/census.mk

# Proofs of mutants
include formal/formal.mk

# Sign-off of both levels with the project's checks, and the hand-off views
include scripts/signoff.mk
include scripts/handoff.mk

# Bad case of the bench's concurrency tests
include tb/concurrency.mk
