# Clock network census
#
#   clock-census         clock cells by kind, master and level, clock nets by level, gating, latency and a
#                        power estimate of one partition database (CENSUS_ODB, by default 4_cts.odb), in
#                        build/census/CENSUS_STAGE/pdr_egress
#   clock-census-top     the same of one top database (CENSUS_TOP_ODB), in build/census/CENSUS_STAGE/pdr_top
#   clock-gate-activity  enable duty of the partition's clock gates in the bench's workload run, on the
#                        synthesized netlist (build/census/activity/gates.tsv), which the census then reads
#   clock-census-bad     the census on a database without clock loads and on a missing parasitics file, and
#                        the activity on a netlist without clock gates, each of which must fail
#
# CENSUS_SPEF and CENSUS_TOP_SPEF name extracted parasitics; without them the census estimates
# them from the placement.

CENSUS_BUILD := $(BUILD)/census
CENSUS_ODB ?= $(EGRESS_RESULTS)/4_cts.odb
CENSUS_TOP_ODB ?= $(WORK_HOME)/results/ihp-sg13g2/pdr_top/base/4_cts.odb
CENSUS_STAGE ?= $(basename $(notdir $(CENSUS_ODB)))
CENSUS_SPEF ?=
CENSUS_TOP_SPEF ?=
CENSUS_NETLIST ?= $(EGRESS_RESULTS)/1_2_yosys.v
CENSUS_ACTIVITY := $(CENSUS_BUILD)/activity/gates.tsv
CENSUS_THREADS := 2
CENSUS_OPENROAD := openroad -no_init -exit -threads $(CENSUS_THREADS)

# Libraries at the slow corner, with the partition's view at the top
CENSUS_LIBERTY = $(EGRESS_LIBERTY)
CENSUS_TOP_LIBERTY = $(EGRESS_LIBERTY) $(TOP_PARTITION_DIR)/pdr_egress_slow.lib

# Wire values of each level's flow
# The top's clock wires take the trunk values of its own flow settings.
CENSUS_RC = PLATFORM_DIR=$(PLATFORM_DIR) RC_TCL=$(CURDIR)/flow/lib/wire_rc.tcl
CENSUS_TOP_RC = RC_TCL=$(PLATFORM_DIR)/setRC.tcl CLOCK_WIRE_RC="$(strip \
  $(shell sed -n 's/^export TRUNK_CLOCK_WIRE_R *= *//p' flow/pdr_top/config.mk) \
  $(shell sed -n 's/^export TRUNK_CLOCK_WIRE_C *= *//p' flow/pdr_top/config.mk))"

census_egress = ODB=$(1) LIBERTY="$(CENSUS_LIBERTY)" SDC=flow/constraints/pdr_egress_func.sdc SPEF=$(2) \
  ACTIVITY=$(wildcard $(CENSUS_ACTIVITY)) $(CENSUS_RC) STAGE=$(CENSUS_STAGE)
census_top = ODB=$(1) LIBERTY="$(CENSUS_TOP_LIBERTY)" SDC=flow/constraints/pdr_top_func.sdc SPEF=$(2) \
  $(CENSUS_TOP_RC) STAGE=$(CENSUS_STAGE)

# Run a step and keep its log, failing when it fails
# $(1) is the log, $(2) the command.
define census_run
	mkdir -p $(dir $(1))
	set -o pipefail; $(2) 2>&1 | tee $(1)
endef

# Run a step on a bad input, failing when it passes or misses the fault
# $(1) is the log, $(2) the command, $(3) the line that must appear.
define census_run_bad
	mkdir -p $(dir $(1))
	if $(2) > $(1) 2>&1; then cat $(1); echo "the step passed a bad input"; exit 1; fi
	grep -E '$(strip $(3))' $(1)
	@echo "the step rejects the bad input, as it must"
endef

.PHONY: clock-census clock-census-top clock-gate-activity clock-census-bad
clock-census: views
	@test -f $(CENSUS_ODB) || { echo "FAIL: no partition database $(CENSUS_ODB)"; exit 1; }
	$(call census_run,$(CENSUS_BUILD)/$(CENSUS_STAGE)/pdr_egress/census.log,$(call census_egress,$(CENSUS_ODB),$(CENSUS_SPEF)) \
	  OUT=$(CENSUS_BUILD)/$(CENSUS_STAGE)/pdr_egress $(CENSUS_OPENROAD) scripts/clock_census.tcl)

clock-census-top: CENSUS_STAGE = $(basename $(notdir $(CENSUS_TOP_ODB)))
clock-census-top: views
	@test -f $(CENSUS_TOP_ODB) || { echo "FAIL: no top database $(CENSUS_TOP_ODB)"; exit 1; }
	@test -f $(TOP_PARTITION_DIR)/pdr_egress_slow.lib || { echo "FAIL: no slow view of the partition in $(TOP_PARTITION_DIR)"; exit 1; }
	$(call census_run,$(CENSUS_BUILD)/$(CENSUS_STAGE)/pdr_top/census.log,$(call census_top,$(CENSUS_TOP_ODB),$(CENSUS_TOP_SPEF)) \
	  OUT=$(CENSUS_BUILD)/$(CENSUS_STAGE)/pdr_top $(CENSUS_OPENROAD) scripts/clock_census.tcl)

clock-gate-activity:
	$(call census_run,$(CENSUS_BUILD)/activity/activity.log,python3 scripts/clock_gate_activity.py \
	  --netlist $(CENSUS_NETLIST) --work $(CENSUS_BUILD)/activity/work --report $(CENSUS_ACTIVITY))

# The census must fail on a database whose clock nets have lost their loads and on parasitics
# that do not exist, and the activity on a netlist whose clock gates are gone.
clock-census-bad: views
	$(call census_run_bad,$(CENSUS_BUILD)/bad/clock_nets_removed.log,$(call census_egress,$(CENSUS_ODB),) \
	  EDIT=tests/cases/clock_nets_removed.tcl OUT=$(CENSUS_BUILD)/bad/clock_nets_removed \
	  $(CENSUS_OPENROAD) scripts/clock_census.tcl,^FAIL: clk_core: no clock net with a load)
	$(call census_run_bad,$(CENSUS_BUILD)/bad/spef_missing.log,$(call census_egress,$(CENSUS_ODB),$(CENSUS_BUILD)/bad/missing.spef) \
	  OUT=$(CENSUS_BUILD)/bad/spef_missing $(CENSUS_OPENROAD) scripts/clock_census.tcl,^FAIL: parasitics .* do not exist)
	sed -f tests/cases/clock_gates_removed.sed $(CENSUS_NETLIST) > $(CENSUS_BUILD)/bad/clock_gates_removed.v
	$(call census_run_bad,$(CENSUS_BUILD)/bad/clock_gates_removed.log,python3 scripts/clock_gate_activity.py \
	  --netlist $(CENSUS_BUILD)/bad/clock_gates_removed.v --work $(CENSUS_BUILD)/bad/activity \
	  --report $(CENSUS_BUILD)/bad/activity/gates.tsv,^FAIL: no clock gate)
