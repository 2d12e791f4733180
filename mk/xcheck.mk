# FOUR-STATE RESET CHECK

XCHECK_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
XCHECK_GATE := tests/reset_xcheck/ICGx2_ASAP7_75t_L.sv
XCHECK_MODELS ?= $(filter-out tb/models/$(notdir $(XCHECK_GATE)),$(sort $(wildcard tb/models/*.sv))) $(XCHECK_GATE)
XCHECK_BENCH := tests/reset_xcheck/pims_reset_xcheck.sv
XCHECK_OUT ?= build/xcheck

# A file named here takes the place of the RTL file with the same name.
XCHECK_REPLACE ?=

XCHECK_SOURCES = $(filter-out $(addprefix rtl/,$(notdir $(XCHECK_REPLACE))),$(XCHECK_RTL)) $(XCHECK_REPLACE) $(XCHECK_MODELS) $(XCHECK_BENCH)

.PHONY: xcheck xcheck-selftest

xcheck:
	@mkdir -p $(XCHECK_OUT)
	rm -f $(XCHECK_OUT)/sim $(XCHECK_OUT)/sim.log
	iverilog -g2012 -s pims_reset_xcheck -o $(XCHECK_OUT)/sim $(XCHECK_SOURCES) > $(XCHECK_OUT)/compile.log 2>&1; status=$$?; cat $(XCHECK_OUT)/compile.log; exit $$status
	vvp -n $(XCHECK_OUT)/sim > $(XCHECK_OUT)/sim.log 2>&1; status=$$?; cat $(XCHECK_OUT)/sim.log; exit $$status
	grep -q '^XCHECK PASS' $(XCHECK_OUT)/sim.log

# The check must fail on a copy of the register port whose mc_ack has lost
# its reset. The target passes only when the simulation ran and reported FAIL.
XCHECK_SELFTEST_OUT := build/xcheck/selftest
XCHECK_BROKEN := $(XCHECK_SELFTEST_OUT)/pims_regport.sv

xcheck-selftest:
	@mkdir -p $(XCHECK_SELFTEST_OUT)
	sed '0,/mc_ack <= 1.b0;/{/mc_ack <= 1.b0;/d}' rtl/pims_regport.sv > $(XCHECK_BROKEN)
	! cmp -s rtl/pims_regport.sv $(XCHECK_BROKEN)
	! $(MAKE) --no-print-directory xcheck XCHECK_REPLACE="$(XCHECK_REPLACE) $(XCHECK_BROKEN)" XCHECK_OUT=$(XCHECK_SELFTEST_OUT) > $(XCHECK_SELFTEST_OUT)/make.log 2>&1
	grep -q 'XCHECK FAIL' $(XCHECK_SELFTEST_OUT)/sim.log
	grep -q 'unknown: mc_ack' $(XCHECK_SELFTEST_OUT)/sim.log
	@echo "XCHECK SELFTEST PASS: the copy without the mc_ack reset was rejected"
