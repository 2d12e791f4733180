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

# The check must fail on three broken copies: a register port whose mc_ack
# has lost its reset, and pseudo-channels whose root or kernel clock gate
# stays shut in reset. The kernel gate case shows only once AB-PIM column
# commands run. Each case passes only when the simulation ran and reported
# FAIL on the output named.
XCHECK_SELFTEST_OUT := build/xcheck/selftest
XCHECK_ACK_OUT := $(XCHECK_SELFTEST_OUT)/ack
XCHECK_GATE_OUT := $(XCHECK_SELFTEST_OUT)/root_gate
XCHECK_KERNEL_OUT := $(XCHECK_SELFTEST_OUT)/kernel_gate
XCHECK_BROKEN_ACK := $(XCHECK_ACK_OUT)/pims_regport.sv
XCHECK_BROKEN_GATE := $(XCHECK_GATE_OUT)/pims_pc.sv
XCHECK_BROKEN_KERNEL := $(XCHECK_KERNEL_OUT)/pims_pc.sv

xcheck-selftest:
	@mkdir -p $(XCHECK_ACK_OUT) $(XCHECK_GATE_OUT) $(XCHECK_KERNEL_OUT)
	sed '0,/mc_ack <= 1.b0;/{/mc_ack <= 1.b0;/d}' rtl/pims_regport.sv > $(XCHECK_BROKEN_ACK)
	! cmp -s rtl/pims_regport.sv $(XCHECK_BROKEN_ACK)
	! $(MAKE) --no-print-directory xcheck XCHECK_REPLACE="$(XCHECK_REPLACE) $(XCHECK_BROKEN_ACK)" XCHECK_OUT=$(XCHECK_ACK_OUT) > $(XCHECK_ACK_OUT)/make.log 2>&1
	grep -q 'XCHECK FAIL' $(XCHECK_ACK_OUT)/sim.log
	grep -q 'unknown: mc_ack' $(XCHECK_ACK_OUT)/sim.log
	sed '/assign root_enable/s/ | ~rst_n;/;/' rtl/pims_pc.sv > $(XCHECK_BROKEN_GATE)
	! cmp -s rtl/pims_pc.sv $(XCHECK_BROKEN_GATE)
	! $(MAKE) --no-print-directory xcheck XCHECK_REPLACE="$(XCHECK_REPLACE) $(XCHECK_BROKEN_GATE)" XCHECK_OUT=$(XCHECK_GATE_OUT) > $(XCHECK_GATE_OUT)/make.log 2>&1
	grep -q 'XCHECK FAIL' $(XCHECK_GATE_OUT)/sim.log
	grep -q 'unknown: tsv_pc[01]_' $(XCHECK_GATE_OUT)/sim.log
	sed '/assign kernel_enable/s/ | ~rst_n;/;/' rtl/pims_pc.sv > $(XCHECK_BROKEN_KERNEL)
	! cmp -s rtl/pims_pc.sv $(XCHECK_BROKEN_KERNEL)
	! $(MAKE) --no-print-directory xcheck XCHECK_REPLACE="$(XCHECK_REPLACE) $(XCHECK_BROKEN_KERNEL)" XCHECK_OUT=$(XCHECK_KERNEL_OUT) > $(XCHECK_KERNEL_OUT)/make.log 2>&1
	grep -q 'XCHECK FAIL' $(XCHECK_KERNEL_OUT)/sim.log
	grep -q 'unknown: tsv_pc[01]_uop' $(XCHECK_KERNEL_OUT)/sim.log
	@echo "XCHECK SELFTEST PASS: the copies without the mc_ack reset and without the reset term of the root or kernel gate were rejected"
