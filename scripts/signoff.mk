# Sign-off of both levels
#
#   signoff          builds both levels to GDS where needed, then runs signoff on the partition and
#                    the top and every project check in both modes at both corners, and prints one
#                    summary (build/summary/summary.txt); fails where any result is over its target
#   signoff-summary  prints the summary of the last make signoff again
#
# SIGNOFF_ONLY passes --only to both runs, which then need a SIGNOFF_OUT of their own, and
# the summary counts every check left out as failed. The top's levels check still reads the
# partition's report in build/signoff.
#
# A whole run renews runs/signoff.csv (signoff run --record) unless RECORD=0 is set.
#
# SIGNOFF_RUN names the run in the record of judged files (for example r16), which the hand-off
# manifest quotes. SIGNOFF_BUILD names what is built before the runs. Set it empty to judge the
# databases as they are, and set SIGNOFF_EGRESS_RESULTS, SIGNOFF_TOP_RESULTS and SIGNOFF_VIEWS to
# judge databases and partition views kept elsewhere.

SIGNOFF_EGRESS_RESULTS ?= $(EGRESS_RESULTS)
SIGNOFF_TOP_RESULTS ?= $(WORK_HOME)/results/ihp-sg13g2/pdr_top/base
SIGNOFF_VIEWS ?= $(VIEWS_DIR)
SIGNOFF_SUMMARY := $(BUILD)/summary
SIGNOFF_OUT ?= $(BUILD)/signoff
SIGNOFF_ONLY ?=
SIGNOFF_JOBS ?= 4
SIGNOFF_BUILD ?= signoff-build
SIGNOFF_RUN ?= make signoff
# The top is built while the partition is judged, unless SIGNOFF_BUILD is empty.
SIGNOFF_TOP_BUILD ?= $(if $(SIGNOFF_BUILD),top-final)

# Build the partition with its ECO and its views
.PHONY: signoff-build
signoff-build:
	$(MAKE) --no-print-directory egress-closed
	$(MAKE) --no-print-directory egress-views

.PHONY: signoff signoff-summary
signoff: $(SIGNOFF_BUILD) views
	SUMMARY=$(SIGNOFF_SUMMARY) EGRESS_RESULTS=$(SIGNOFF_EGRESS_RESULTS) TOP_RESULTS=$(SIGNOFF_TOP_RESULTS) \
	  VIEWS=$(SIGNOFF_VIEWS) JOBS=$(SIGNOFF_JOBS) RUN="$(SIGNOFF_RUN)" \
	  OUT=$(SIGNOFF_OUT) ONLY=$(SIGNOFF_ONLY) TOP_BUILD="$(SIGNOFF_TOP_BUILD)" \
	  EGRESS_CONFIG=$(SIGNOFF_EGRESS_CONFIG) TOP_CONFIG=$(SIGNOFF_TOP_CONFIG) CHECKS_BUILD=$(CHECKS_BUILD) \
	  FULL_OUT=$(BUILD)/signoff bash scripts/signoff.sh

signoff-summary:
	python3 scripts/signoff_summary.py $(SIGNOFF_SUMMARY)
