# Bad case of the concurrency tests
#
#   concurrency-bad   runs +test=concurrency with every expected value moved by one
#                     (tests/cases/concurrency_bad.args), and every check must fail
#
# The bench is built here with the kit's SRAM models and the standard cells modelled from
# Liberty, as scan-shift builds its own.

CONCURRENCY_BUILD := $(CURDIR)/build/concurrency
CONCURRENCY_KIT := $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CONCURRENCY_SOURCES := $(shell python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))")
CONCURRENCY_MODELS := $(CONCURRENCY_KIT)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(CONCURRENCY_KIT)/RM_IHPSG13_1P_256x48_c2_bm_bist.v $(CONCURRENCY_KIT)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  scripts/clock_gate_models.v $(CONCURRENCY_BUILD)/cells.v

$(CONCURRENCY_BUILD)/cells.v:
	mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $@"

$(CONCURRENCY_BUILD)/obj/bench: $(CONCURRENCY_BUILD)/cells.v $(CONCURRENCY_SOURCES) $(wildcard tb/*.svh)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j $(NUM_CORES) -CFLAGS -O1 \
	  --top-module pdr_top_tb -Itb -Mdir $(CONCURRENCY_BUILD)/obj -o bench $(CONCURRENCY_MODELS) $(CONCURRENCY_SOURCES) \
	  > $(CONCURRENCY_BUILD)/build.log 2>&1 || { tail -20 $(CONCURRENCY_BUILD)/build.log; exit 1; }

.PHONY: concurrency-bad
concurrency-bad: $(CONCURRENCY_BUILD)/obj/bench
	$(CONCURRENCY_BUILD)/obj/bench +verilator+seed+1 $$(cat tests/cases/concurrency_bad.args) +period_ns=7.142857 \
	  > $(CONCURRENCY_BUILD)/bad.log 2>&1 || true
	grep 'checks failed on the bad input' $(CONCURRENCY_BUILD)/bad.log
	grep -q '^BENCH FAIL' $(CONCURRENCY_BUILD)/bad.log
	if grep -q 'a check passed a wrong expectation' $(CONCURRENCY_BUILD)/bad.log; then \
	  grep 'bad input passed' $(CONCURRENCY_BUILD)/bad.log; exit 1; fi
	@echo "every concurrency check fails on tests/cases/concurrency_bad.args, as it must"
