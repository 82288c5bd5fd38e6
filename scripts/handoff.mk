# Hand-off views
#
#   handoff        the views of both levels in build/handoff from the databases that make signoff
#                  judged, each checked against them, and their manifest in doc/integration.rst
#   handoff-bad    the hand-off check on its bad inputs in tests/cases, each of which must fail
#   handoff-early  the views of the placed levels and the bad cases, without GDS, netlists and
#                  parasitics, which need the final layouts (CI)
#
# The views come from the databases named by the SIGNOFF_ variables, as make signoff judged
# them, and the check compares them with its record (build/summary/judged.sha256) by content.

HANDOFF ?= $(BUILD)/handoff
HANDOFF_WORK = $(HANDOFF)/logs
HANDOFF_EGRESS_RESULTS ?= $(SIGNOFF_EGRESS_RESULTS)
HANDOFF_TOP_RESULTS ?= $(SIGNOFF_TOP_RESULTS)
HANDOFF_VIEWS ?= $(SIGNOFF_VIEWS)
HANDOFF_SIGNOFF ?= $(SIGNOFF_OUT)
HANDOFF_JUDGED ?= $(SIGNOFF_SUMMARY)/judged.sha256
HANDOFF_RUN ?= $(SIGNOFF_SUMMARY)/run.txt
HANDOFF_DATABASE ?= 6_final.odb
HANDOFF_STAGE ?= final
HANDOFF_TOP_DB = $(HANDOFF_TOP_RESULTS)/$(HANDOFF_DATABASE)
HANDOFF_ARGS = --handoff $(HANDOFF) --judged $(HANDOFF_JUDGED) --run $(HANDOFF_RUN) \
  --egress-results $(HANDOFF_EGRESS_RESULTS) --top-results $(HANDOFF_TOP_RESULTS) --views $(HANDOFF_VIEWS) \
  --signoff $(HANDOFF_SIGNOFF) --database $(HANDOFF_DATABASE) --stage $(HANDOFF_STAGE) \
  --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef
handoff_spef = $(if $(filter final,$(HANDOFF_STAGE)),$(HANDOFF_SIGNOFF)/pdr_top/parasitics/$(CHECKS_CORNER_$(1)).spef)

# Write the top's view of one corner in a session of its own, and the LEF with the slow one
define handoff_top_view
	DESIGN_NAME=pdr_top CORNER=$(1) LIBERTY="$(CORNER_LIBERTY_$(1)) $(HANDOFF_VIEWS)/pdr_egress_$(1).lib" \
	  PLATFORM_DIR=$(PLATFORM_DIR) LIBERTY_COMMENT="$(LIBERTY_COMMENT)" ODB=$(HANDOFF_TOP_DB) \
	  SPEF=$(call handoff_spef,$(1)) SDC=flow/constraints/pdr_top_func.sdc SCAN_ENABLE=scan_en \
	  VIEWS_OUT=$(HANDOFF_WORK) WRITE_LEF=$(if $(filter slow,$(1)),1,0) \
	  $(OPENROAD) flow/lib/views.tcl > $(HANDOFF_WORK)/pdr_top_$(1).log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/pdr_top_$(1).log; exit 1; }
	grep '^Wrote' $(HANDOFF_WORK)/pdr_top_$(1).log
	mv $(HANDOFF_WORK)/pdr_top_$(1).lib $(HANDOFF)/
endef

.PHONY: handoff handoff-bad handoff-early
handoff: views
	@test -f $(HANDOFF_JUDGED) || { echo "FAIL: no record of judged files in $(HANDOFF_JUDGED): run make signoff first"; exit 1; }
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF_WORK)
	python3 scripts/handoff.py collect $(HANDOFF_ARGS)

	# Record the top's sources, then write its views from them
	sha256sum $(HANDOFF_TOP_DB) $(foreach corner,slow typ fast,$(HANDOFF_VIEWS)/pdr_egress_$(corner).lib \
	  $(call handoff_spef,$(corner))) > $(HANDOFF)/pdr_top.source.sha256
	$(call handoff_top_view,fast)
	$(call handoff_top_view,typ)
	$(call handoff_top_view,slow)
	mv $(HANDOFF_WORK)/pdr_top.lef $(HANDOFF)/
	ODB=$(HANDOFF_TOP_DB) LEF=$(HANDOFF)/pdr_top.lef openroad -python -no_init -exit flow/lib/lef_antennas.py \
	  2>&1 | tee -a $(HANDOFF_WORK)/pdr_top_slow.log | grep -E '^(Wrote|FAIL)'; test $${PIPESTATUS[0]} -eq 0

	# Check every view against the judged files
	set -o pipefail; python3 scripts/handoff.py check $(HANDOFF_ARGS) 2>&1 | tee $(HANDOFF_WORK)/check.log
	$(if $(filter final,$(HANDOFF_STAGE)),python3 scripts/handoff.py document $(HANDOFF_ARGS))

# Bad inputs, each on a copy of the views made of links
HANDOFF_BAD = $(HANDOFF)_bad
handoff_copy = rm -rf $(HANDOFF_BAD)/$(1) && mkdir -p $(HANDOFF_BAD) && cp -as $(HANDOFF) $(HANDOFF_BAD)/$(1)

handoff-bad:
	@test -f $(HANDOFF)/manifest.rst || { echo "FAIL: no checked views in $(HANDOFF): run make handoff first"; exit 1; }
	$(call handoff_copy,missing)
	rm $(HANDOFF_BAD)/missing/pdr_top_fast.lib
	$(call checks_run_bad,$(HANDOFF_BAD)/missing.log,python3 scripts/handoff.py check $(HANDOFF_ARGS) \
	  --handoff $(HANDOFF_BAD)/missing,^FAIL: pdr_top_fast.lib is missing)
	sed -f tests/cases/handoff_judged_stale.sed $(HANDOFF_JUDGED) > $(HANDOFF_BAD)/judged_stale.sha256
	$(call checks_run_bad,$(HANDOFF_BAD)/stale.log,python3 scripts/handoff.py check $(HANDOFF_ARGS) \
	  --judged $(HANDOFF_BAD)/judged_stale.sha256,^FAIL: pdr_top.lef was not written from .*pdr_top.* as it was judged)
	$(call handoff_copy,corner)
	rm $(HANDOFF_BAD)/corner/pdr_top_typ.lib $(HANDOFF_BAD)/corner/logs/pdr_top_typ.log
	sed -f tests/cases/handoff_liberty_corner.sed $(HANDOFF)/pdr_top_typ.lib > $(HANDOFF_BAD)/corner/pdr_top_typ.lib
	sed -f tests/cases/handoff_session_two_corners.sed $(HANDOFF_WORK)/pdr_top_typ.log > $(HANDOFF_BAD)/corner/logs/pdr_top_typ.log
	$(call checks_run_bad,$(HANDOFF_BAD)/corner.log,python3 scripts/handoff.py check $(HANDOFF_ARGS) \
	  --handoff $(HANDOFF_BAD)/corner,^FAIL: pdr_top_typ.lib: nom_voltage 1.08,^FAIL: pdr_top_typ.lib: the library comment)
	grep '^FAIL: pdr_top_typ.lib: its session read .* 1 of another corner' $(HANDOFF_BAD)/corner.log
	python3 tests/cases/handoff_gds_unmerged.py $(HANDOFF_BAD)/unmerged.gds
	$(call checks_run_bad,$(HANDOFF_BAD)/unmerged.log,python3 scripts/handoff.py gds $(HANDOFF_BAD)/unmerged.gds, \
	  ^FAIL: unmerged.gds: cell pdr_egress is empty)
	$(call checks_run_bad,$(HANDOFF_BAD)/unpowered.log,python3 scripts/handoff.py netlists \
	  tests/cases/handoff_unpowered.v tests/cases/handoff_unpowered.v,^FAIL: handoff_unpowered.v: no cell supply pins)
	$(if $(filter final,$(HANDOFF_STAGE)),$(call handoff_spef_bad))

# The partition's parasitics given as the top's
define handoff_spef_bad
	$(call handoff_copy,spef)
	rm $(HANDOFF_BAD)/spef/pdr_top_slow.spef
	ln -s $(HANDOFF)/pdr_egress_slow.spef $(HANDOFF_BAD)/spef/pdr_top_slow.spef
	$(call checks_run_bad,$(HANDOFF_BAD)/spef.log,python3 scripts/handoff.py check $(HANDOFF_ARGS) \
	  --handoff $(HANDOFF_BAD)/spef,^FAIL: pdr_top_slow.spef: no .DESIGN pdr_top)
endef

# Views of the placed levels
# The record of judged files is made here from the placed databases, in place of make signoff's.
HANDOFF_EARLY := $(BUILD)/handoff_early
HANDOFF_EARLY_TOP_RESULTS ?= $(WORK_HOME)/results/ihp-sg13g2/pdr_top/early
HANDOFF_EARLY_SETTINGS = HANDOFF=$(HANDOFF_EARLY)/views HANDOFF_JUDGED=$(HANDOFF_EARLY)/judged.sha256 \
  HANDOFF_RUN=$(HANDOFF_EARLY)/run.txt HANDOFF_EGRESS_RESULTS=$(EGRESS_RESULTS) \
  HANDOFF_TOP_RESULTS=$(HANDOFF_EARLY_TOP_RESULTS) HANDOFF_VIEWS=$(EARLY_VIEWS) \
  HANDOFF_DATABASE=3_place.odb HANDOFF_STAGE=placed

handoff-early:
	$(MAKE) --no-print-directory egress-views EGRESS_VIEWS_STAGE=3_place
	mkdir -p $(HANDOFF_EARLY)
	sha256sum $(EGRESS_RESULTS)/3_place.odb $(HANDOFF_EARLY_TOP_RESULTS)/3_place.odb \
	  $(addprefix $(EARLY_VIEWS)/pdr_egress,.lef _slow.lib _typ.lib _fast.lib) \
	  $(wildcard flow/constraints/pdr_*.sdc) > $(HANDOFF_EARLY)/judged.sha256
	echo "the placed levels at commit $$(git rev-parse --short HEAD)" > $(HANDOFF_EARLY)/run.txt
	$(MAKE) --no-print-directory handoff $(HANDOFF_EARLY_SETTINGS)
	$(MAKE) --no-print-directory handoff-bad $(HANDOFF_EARLY_SETTINGS)
