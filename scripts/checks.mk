# Project checks of the netlists and layouts
#
#   scan-shift           shifts a pattern through every scan chain of the partition and the top
#   reset-outputs        four-state simulation of the top and its partitions after reset
#   clock-tree           insertion, skew and clock slew of the flat layout in each mode and corner
#   flat-timing          setup and hold of the flat layout in each mode and corner
#   topmetal2-spacing    TopMetal2 spacing beside wide lines at the top
#   utilization          routed utilization of the partition
#   checks               every check above
#   checks-bad           every check on its bad input in tests/cases, each of which must fail
#   flat-pairs           flat slack by clock pair and place, a report without a verdict
#
# Each check also has a target NAME-bad. The checks read sign-off's final netlists and
# parasitics once a full run has written them for both levels. Until then they read views
# estimated from the latest flow database of each level, which checks-views writes.

CHECKS_BUILD := $(BUILD)/checks
CHECKS_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
CHECKS_SRAMS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
CHECKS_MODES := func shift
CHECKS_CORNERS := slow fast

# Corners
CHECKS_CORNER_slow := slow_1p08V_125C
CHECKS_CORNER_typ := typ_1p20V_25C
CHECKS_CORNER_fast := fast_1p32V_m40C
CHECKS_LIBERTY_slow := $(CHECKS_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach sram,$(CHECKS_SRAMS),$(VIEWS_DIR)/$(sram)_slow_1p08V_125C.lib)
CHECKS_LIBERTY_typ := $(CHECKS_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach sram,$(CHECKS_SRAMS),$(VIEWS_DIR)/$(sram)_typ_1p20V_25C.lib)
CHECKS_LIBERTY_fast := $(CHECKS_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach sram,$(CHECKS_SRAMS),$(VIEWS_DIR)/$(sram)_fast_1p32V_m55C.lib)
CHECKS_LEFS := $(CHECKS_PLATFORM)/lef/sg13g2_tech.lef $(CHECKS_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(foreach sram,$(CHECKS_SRAMS),$(CHECKS_PLATFORM)/lef/$(sram).lef)

# Latest flow database of each level
# The newest file wins, because a rerun leaves the later stages of the run before it.
CHECKS_EGRESS_RESULTS ?= $(WORK_HOME)/results/ihp-sg13g2/pdr_egress/base
CHECKS_TOP_RESULTS ?= $(WORK_HOME)/results/ihp-sg13g2/pdr_top/base
checks_stages = $(wildcard $(addprefix $(1)/,3_place.odb 4_cts.odb 5_route.odb 6_final.odb))
checks_latest = $(if $(call checks_stages,$(1)),$(firstword $(shell ls -t $(call checks_stages,$(1)))))
CHECKS_EGRESS_DB := $(call checks_latest,$(CHECKS_EGRESS_RESULTS))
CHECKS_TOP_DB := $(call checks_latest,$(CHECKS_TOP_RESULTS))

# Netlists and parasitics of both levels
CHECKS_SIGNOFF_EGRESS := $(BUILD)/signoff/pdr_egress
CHECKS_SIGNOFF_TOP := $(BUILD)/signoff/pdr_top
ifeq ($(words $(wildcard $(CHECKS_SIGNOFF_EGRESS)/layout/final.v $(CHECKS_SIGNOFF_TOP)/layout/final.v)),2)
CHECKS_EGRESS_NETLIST := $(CHECKS_SIGNOFF_EGRESS)/layout/final.v
CHECKS_TOP_NETLIST := $(CHECKS_SIGNOFF_TOP)/layout/final.v
checks_egress_spef = $(CHECKS_SIGNOFF_EGRESS)/parasitics/$(CHECKS_CORNER_$(1)).spef
checks_top_spef = $(CHECKS_SIGNOFF_TOP)/parasitics/$(CHECKS_CORNER_$(1)).spef
CHECKS_VIEWS :=
CHECKS_CLOCKS := propagated
CHECKS_EGRESS_TREE := yes
else
CHECKS_EGRESS_NETLIST := $(CHECKS_BUILD)/views/pdr_egress.v
CHECKS_TOP_NETLIST := $(CHECKS_BUILD)/views/pdr_top.v
checks_egress_spef = $(CHECKS_BUILD)/views/pdr_egress.spef
checks_top_spef = $(CHECKS_BUILD)/views/pdr_top.spef
CHECKS_VIEWS := $(CHECKS_BUILD)/views/pdr_egress.v $(CHECKS_BUILD)/views/pdr_top.v
# A level placed but without its clock tree is timed with ideal clocks.
CHECKS_CLOCKS := $(if $(filter 3_place.odb,$(notdir $(CHECKS_EGRESS_DB) $(CHECKS_TOP_DB))),ideal,propagated)
CHECKS_EGRESS_TREE := $(if $(filter 3_place.odb,$(notdir $(CHECKS_EGRESS_DB))),,yes)
endif

.PHONY: checks-views checks-always
checks-views: $(CHECKS_VIEWS)

# Estimate the views of each level from its flow database
# Liberty is read for its units alone, which the estimate needs.
$(CHECKS_BUILD)/views/pdr_egress.v $(CHECKS_BUILD)/views/pdr_egress.spef &: $(CHECKS_EGRESS_DB) | views
	@test -n "$(CHECKS_EGRESS_DB)" || { echo "FAIL: no flow database of the partition in $(CHECKS_EGRESS_RESULTS)"; exit 1; }
	mkdir -p $(@D)
	ODB=$(CHECKS_EGRESS_DB) LIBERTY="$(CHECKS_LIBERTY_slow)" NETLIST=$(@D)/pdr_egress.v SPEF=$(@D)/pdr_egress.spef \
	  $(OPENROAD) scripts/estimate_views.tcl

$(CHECKS_BUILD)/views/pdr_top.v $(CHECKS_BUILD)/views/pdr_top.spef &: $(CHECKS_TOP_DB) | views
	@test -n "$(CHECKS_TOP_DB)" || { echo "FAIL: no flow database of the top in $(CHECKS_TOP_RESULTS)"; exit 1; }
	mkdir -p $(@D)
	ODB=$(CHECKS_TOP_DB) LIBERTY="$(CHECKS_LIBERTY_slow)" NETLIST=$(@D)/pdr_top.v SPEF=$(@D)/pdr_top.spef \
	  $(OPENROAD) scripts/estimate_views.tcl

# Run a check and keep its log, failing when the check fails
# $(1) is the log, $(2) the command.
define checks_run
	mkdir -p $(dir $(1))
	set -o pipefail; $(2) 2>&1 | tee $(1)
endef

# Run a check on a bad input, failing when the check passes or misses the fault
# $(1) is the log, $(2) the command, $(3) and $(4) the lines that must appear.
define checks_run_bad
	mkdir -p $(dir $(1))
	if $(2) > $(1) 2>&1; then cat $(1); echo "the check passed a bad input"; exit 1; fi
	grep -E '$(strip $(3))' $(1)
	$(if $(strip $(4)),grep -E '$(strip $(4))' $(1))
	@echo "the check rejects the bad input, as it must"
endef

# Edit a copy of the partition's netlist
# $(1) is the edit, $(2) the copy.
checks_edit_netlist = LEFS="$(CHECKS_LEFS)" NETLIST=$(CHECKS_EGRESS_NETLIST) TOP=pdr_egress EDIT=$(1) OUT=$(2) \
  $(OPENROAD) scripts/edit_netlist.tcl

# Scan shift
.PHONY: scan-shift scan-shift-bad
scan-shift: $(CHECKS_VIEWS)
	$(call checks_run,$(CHECKS_BUILD)/scan_egress.log,python3 scripts/scan_shift.py --top pdr_egress \
	  --work $(CHECKS_BUILD)/scan_egress $(CHECKS_EGRESS_NETLIST))
	$(call checks_run,$(CHECKS_BUILD)/scan_top.log,python3 scripts/scan_shift.py --top pdr_top \
	  --work $(CHECKS_BUILD)/scan_top $(CHECKS_TOP_NETLIST) $(CHECKS_EGRESS_NETLIST))

# One flop with its scan enable tied low breaks a chain in simulation alone, and one with its
# scan input tied low breaks it in the netlist too.
scan-shift-bad: $(CHECKS_VIEWS)
	mkdir -p $(CHECKS_BUILD)/bad
	$(call checks_edit_netlist,tests/cases/scan_cut_enable.tcl,$(CHECKS_BUILD)/bad/scan_cut_enable.v)
	$(call checks_run_bad,$(CHECKS_BUILD)/bad/scan_cut_enable.log,python3 scripts/scan_shift.py --top pdr_egress \
	  --work $(CHECKS_BUILD)/bad/scan_cut_enable $(CHECKS_BUILD)/bad/scan_cut_enable.v,^FAIL: chain [0-9]+: [0-9]+ of [0-9]+ bits wrong)
	$(call checks_edit_netlist,tests/cases/scan_cut_data.tcl,$(CHECKS_BUILD)/bad/scan_cut_data.v)
	$(call checks_run_bad,$(CHECKS_BUILD)/bad/scan_cut_data.log,python3 scripts/scan_shift.py --top pdr_egress \
	  --work $(CHECKS_BUILD)/bad/scan_cut_data $(CHECKS_BUILD)/bad/scan_cut_data.v,FAIL: chain [0-9]+ splits or stops)

# Four-state simulation after reset
.PHONY: reset-outputs reset-outputs-bad
reset-outputs: $(CHECKS_VIEWS)
	$(call checks_run,$(CHECKS_BUILD)/reset_top.log,python3 scripts/reset_outputs.py --top pdr_top \
	  --work $(CHECKS_BUILD)/reset_top --netlist $(CHECKS_TOP_NETLIST) --partition $(CHECKS_EGRESS_NETLIST) \
	  --spef $(call checks_top_spef,typ) --partition-spef $(call checks_egress_spef,typ))

# The partition's core reset pin, cut from its logic, leaves the egress links unknown.
reset-outputs-bad: $(CHECKS_VIEWS)
	mkdir -p $(CHECKS_BUILD)/bad
	$(call checks_edit_netlist,tests/cases/reset_cut.tcl,$(CHECKS_BUILD)/bad/reset_cut.v)
	$(call checks_run_bad,$(CHECKS_BUILD)/bad/reset_cut.log,python3 scripts/reset_outputs.py --top pdr_egress \
	  --work $(CHECKS_BUILD)/bad/reset_cut --netlist $(CHECKS_BUILD)/bad/reset_cut.v \
	  --spef $(call checks_egress_spef,typ),^FAIL: egress_valid is)

# Flat design in one mode at one corner
# $(1) is the mode, $(2) the corner.
checks_flat = LIBERTY="$(CHECKS_LIBERTY_$(2))" TOP_NETLIST=$(CHECKS_TOP_NETLIST) \
  PARTITION_NETLIST=$(CHECKS_EGRESS_NETLIST) TOP_SPEF=$(call checks_top_spef,$(2)) \
  PARTITION_SPEF=$(call checks_egress_spef,$(2)) SDC=flow/constraints/pdr_top_$(1).sdc MODE=$(1) \
  CORNER=$(CHECKS_CORNER_$(2)) CLOCKS=$(CHECKS_CLOCKS)
CHECKS_RUNS := $(foreach mode,$(CHECKS_MODES),$(foreach corner,$(CHECKS_CORNERS),$(mode)_$(corner)))
checks_mode = $(word 1,$(subst _, ,$(1)))
checks_corner = $(word 2,$(subst _, ,$(1)))

# Clock figures
.PHONY: clock-tree clock-tree-bad
clock-tree: $(foreach run,$(CHECKS_RUNS),$(CHECKS_BUILD)/clock_tree_$(run).log)

$(CHECKS_BUILD)/clock_tree_%.log: checks-always $(CHECKS_VIEWS)
	$(call checks_run,$@,$(call checks_flat,$(call checks_mode,$*),$(call checks_corner,$*)) \
	  sta -no_init -exit scripts/clock_tree.tcl)

# A clock-path slew limit that no tree meets fails at once. Eight delay cells on the core clock
# of partition 2 make it the latest partition, which shows once the partition's trees are built.
clock-tree-bad: $(CHECKS_VIEWS)
	$(call checks_run_bad,$(CHECKS_BUILD)/bad/clock_tree.log,$(call checks_flat,func,slow) \
	  SDC=tests/cases/clock_slew_limit.sdc EDIT=tests/cases/clock_delay.tcl sta -no_init -exit scripts/clock_tree.tcl, \
	  ^FAIL: [0-9]+ clock pins over their slew limit, \
	  $(if $(CHECKS_EGRESS_TREE),^FAIL: clk_core skew across the partitions .* to u_egress_2))

# Flat timing
.PHONY: flat-timing flat-timing-bad
flat-timing: $(foreach run,$(CHECKS_RUNS),$(CHECKS_BUILD)/flat_timing_$(run).log)

$(CHECKS_BUILD)/flat_timing_%.log: checks-always $(CHECKS_VIEWS)
	$(call checks_run,$@,$(call checks_flat,$(call checks_mode,$*),$(call checks_corner,$*)) \
	  sta -no_init -exit scripts/flat_timing.tcl)

# Flat slack by clock pair and by place (inside a partition, the top, or between them), a
# report without a verdict that shows how far each pair of clocks is from its limit.
.PHONY: flat-pairs
flat-pairs: $(foreach run,$(CHECKS_RUNS),$(CHECKS_BUILD)/flat_pairs_$(run).log)

$(CHECKS_BUILD)/flat_pairs_%.log: checks-always $(CHECKS_VIEWS)
	$(call checks_run,$@,$(call checks_flat,$(call checks_mode,$*),$(call checks_corner,$*)) \
	  sta -no_init -exit scripts/flat_pairs.tcl)

# Sixteen delay cells on the broadcast valid input of partition 2 break setup from the top's
# repeater, which only a flat run sees.
flat-timing-bad: $(CHECKS_VIEWS)
	$(call checks_run_bad,$(CHECKS_BUILD)/bad/flat_timing.log,$(call checks_flat,func,slow) \
	  EDIT=tests/cases/broadcast_delay.tcl sta -no_init -exit scripts/flat_timing.tcl, \
	  ^FAIL: worst setup slack .* to u_egress_2/)

# TopMetal2 spacing, on the top's GDS once it is written
CHECKS_TOP_GDS := $(wildcard $(CHECKS_TOP_RESULTS)/6_final.gds)
.PHONY: topmetal2-spacing topmetal2-spacing-bad
topmetal2-spacing:
	$(call checks_run,$(CHECKS_BUILD)/topmetal2_spacing.log,$(if $(CHECKS_TOP_GDS),GDS=$(CHECKS_TOP_GDS),ODB=$(CHECKS_TOP_DB)) \
	  openroad -python -no_init -exit scripts/topmetal2_spacing.py)

# A 6 um line 3 um beside a supply strap
topmetal2-spacing-bad:
	$(call checks_run_bad,$(CHECKS_BUILD)/bad/topmetal2_spacing.log,ODB=$(CHECKS_TOP_DB) \
	  EDIT=tests/cases/topmetal2_close.py openroad -python -no_init -exit scripts/topmetal2_spacing.py, \
	  ^FAIL: TopMetal2 lines closer than)

# Partition utilization
.PHONY: utilization utilization-bad
utilization:
	$(call checks_run,$(CHECKS_BUILD)/utilization.log,ODB=$(CHECKS_EGRESS_DB) $(OPENROAD) scripts/utilization.tcl)

# Extra cells worth twelve points of utilization
utilization-bad:
	$(call checks_run_bad,$(CHECKS_BUILD)/bad/utilization.log,ODB=$(CHECKS_EGRESS_DB) \
	  EDIT=tests/cases/utilization_high.tcl $(OPENROAD) scripts/utilization.tcl,^FAIL: utilization)

# All checks
# A failing check does not stop the others, and the target fails if any of them failed.
.PHONY: checks checks-bad
CHECKS := scan-shift reset-outputs clock-tree flat-timing topmetal2-spacing utilization
checks:
	status=0; for check in $(CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; exit $$status

checks-bad:
	status=0; for check in $(CHECKS); do $(MAKE) --no-print-directory $$check-bad || status=1; done; exit $$status
