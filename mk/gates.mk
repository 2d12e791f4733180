# CLOCK GATE EDGES

GATES_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
GATES_MODELS ?= $(sort $(wildcard tb/models/*.sv))
GATES_BENCH := tests/clock_gates/pims_clock_gates.sv
GATES_OUT ?= build/clock_gates
GATES_TIMEOUT ?= 300


# A file named here takes the place of the RTL file with the same name.
GATES_REPLACE ?=

GATES_SOURCES = $(foreach file,$(GATES_RTL),$(if $(filter $(notdir $(file)),$(notdir $(GATES_REPLACE))),,$(file))) \
  $(GATES_REPLACE) $(GATES_MODELS) $(GATES_BENCH)

.PHONY: clock-gates clock-gates-run clock-gates-selftest

clock-gates:
	$(MAKE) --no-print-directory clock-gates-run

# A gated clock that the bench names and the RTL lacks stops the compile.
clock-gates-run:
	@mkdir -p $(GATES_OUT)
	rm -f $(GATES_OUT)/sim $(GATES_OUT)/sim.log
	iverilog -g2012 -s pims_clock_gates -o $(GATES_OUT)/sim $(GATES_SOURCES) > $(GATES_OUT)/compile.log 2>&1; status=$$?; cat $(GATES_OUT)/compile.log; exit $$status
	timeout $(GATES_TIMEOUT) vvp -n $(GATES_OUT)/sim > $(GATES_OUT)/sim.log 2>&1; status=$$?; cat $(GATES_OUT)/sim.log; exit $$status
	grep -q '^CLOCK GATES PASS' $(GATES_OUT)/sim.log

# Two broken copies of the RTL must be rejected: PC1 whose root gate sees
# the scan enable inverted, as sign-off's surviving mutant does on the
# netlist, and kernel gates whose enable is tied high. A root enable without
# the PEAK clear must fail the six items that expect the clear's root edge or
# a cleared peak. Each case
# passes only when the simulation ran and failed on the items named.
GATES_SELFTEST_OUT := build/clock_gates/selftest
GATES_ROOT_OUT := $(GATES_SELFTEST_OUT)/root_se
GATES_KERNEL_OUT := $(GATES_SELFTEST_OUT)/kernel_on
GATES_CLEAR_OUT := $(GATES_SELFTEST_OUT)/root_clear
GATES_CLEAR_ENABLE := /assign root_enable = /s/ | peak_clear | ~rst_n;/ | ~rst_n;/
GATES_ROOT_PARAMETER := s/^  parameter int UOP_QUEUE_DEPTH = 16$$/&,\n  parameter bit ROOT_SE_INVERT = 0/
GATES_ROOT_PIN := /u_root_gate (/,/);/s/\.test_enable(scan_en)/.test_enable(scan_en ^ ROOT_SE_INVERT)/
GATES_ROOT_PC1 := /) u_pc0 (/,/) u_pc1 (/s/^    \.UOP_QUEUE_DEPTH(UOP_QUEUE_DEPTH)$$/&,\n    .ROOT_SE_INVERT(1)/

clock-gates-selftest:
	@mkdir -p $(GATES_ROOT_OUT) $(GATES_KERNEL_OUT)
	sed -e '$(GATES_ROOT_PARAMETER)' -e '$(GATES_ROOT_PIN)' rtl/pims_pc.sv > $(GATES_ROOT_OUT)/pims_pc.sv
	test "$$(diff rtl/pims_pc.sv $(GATES_ROOT_OUT)/pims_pc.sv | grep -c '^>')" = 3
	sed '$(GATES_ROOT_PC1)' rtl/pims.sv > $(GATES_ROOT_OUT)/pims.sv
	test "$$(diff rtl/pims.sv $(GATES_ROOT_OUT)/pims.sv | grep -c '^>')" = 2
	! $(MAKE) --no-print-directory clock-gates-run GATES_REPLACE="$(GATES_REPLACE) $(GATES_ROOT_OUT)/pims.sv $(GATES_ROOT_OUT)/pims_pc.sv" \
	  GATES_OUT=$(GATES_ROOT_OUT) > $(GATES_ROOT_OUT)/make.log 2>&1
	grep -q 'CLOCK GATES FAIL: ' $(GATES_ROOT_OUT)/sim.log
	grep -q '^FAIL PC1 quiet after reset: root 200,' $(GATES_ROOT_OUT)/sim.log
	! grep -q '^FAIL PC0' $(GATES_ROOT_OUT)/sim.log
	sed "/assign kernel_enable/s/= .*;/= 1'b1;/" rtl/pims_pc.sv > $(GATES_KERNEL_OUT)/pims_pc.sv
	test "$$(diff rtl/pims_pc.sv $(GATES_KERNEL_OUT)/pims_pc.sv | grep -c '^>')" = 1
	! $(MAKE) --no-print-directory clock-gates-run GATES_REPLACE="$(GATES_REPLACE) $(GATES_KERNEL_OUT)/pims_pc.sv" \
	  GATES_OUT=$(GATES_KERNEL_OUT) > $(GATES_KERNEL_OUT)/make.log 2>&1
	grep -q 'CLOCK GATES FAIL: ' $(GATES_KERNEL_OUT)/sim.log
	grep -q '^FAIL PC0 quiet after reset: root 0, kernel 200 ' $(GATES_KERNEL_OUT)/sim.log
	grep -q '^FAIL PC1 high half of kernel word 0: ' $(GATES_KERNEL_OUT)/sim.log
	@mkdir -p $(GATES_CLEAR_OUT)
	sed '$(GATES_CLEAR_ENABLE)' rtl/pims_pc.sv > $(GATES_CLEAR_OUT)/pims_pc.sv
	test "$$(diff rtl/pims_pc.sv $(GATES_CLEAR_OUT)/pims_pc.sv | grep -c '^>')" = 1
	! $(MAKE) --no-print-directory clock-gates-run GATES_REPLACE="$(GATES_REPLACE) $(GATES_CLEAR_OUT)/pims_pc.sv" \
	  GATES_OUT=$(GATES_CLEAR_OUT) > $(GATES_CLEAR_OUT)/make.log 2>&1
	grep -q 'CLOCK GATES FAIL: 6 of 36 ' $(GATES_CLEAR_OUT)/sim.log
	grep -q "^FAIL PC0 PEAK write with PC0's bit only, PC0 filled: root 0, " $(GATES_CLEAR_OUT)/sim.log
	grep -q "^FAIL PC1 PEAK write with PC1's bit only, PC1 filled: root 0, " $(GATES_CLEAR_OUT)/sim.log
	grep -q "^FAIL PC1 PEAK write with PC1's bit only, PC0 filled: root 0, " $(GATES_CLEAR_OUT)/sim.log
	grep -q "^FAIL PC0 PEAK write with PC0's bit only, PC1 filled: root 0, " $(GATES_CLEAR_OUT)/sim.log
	grep -q '^FAIL PC0 peak cleared: ' $(GATES_CLEAR_OUT)/sim.log
	grep -q '^FAIL PC1 peak cleared: ' $(GATES_CLEAR_OUT)/sim.log
	@echo "CLOCK GATES SELFTEST PASS: PC1 with the root gate's test enable inverted, the kernel gates held open and the root enable without the PEAK clear were rejected"
