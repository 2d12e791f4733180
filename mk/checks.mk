# PROJECT CHECKS
# Targets that sign-off does not measure. Every input is a variable, so that
# the checks can run on any stage; the defaults are the final views.

CHECKS_OUT ?= build/checks
CHECKS_THREADS ?= 4
CHECKS_ODB ?= build/flow/7_eco.odb
CHECKS_NETLIST ?= build/flow/7_eco.v
CHECKS_SPEF ?= build/handoff/pims_TT.spef
CHECKS_GDS ?= build/flow/7_eco.gds
CHECKS_FLOORPLAN_ODB ?= build/flow/2_floorplan.odb
CHECKS_CTS_ODB ?= $(CHECKS_ODB)
CHECKS_SPEF_DIR ?= build/handoff
CHECKS_CORNERS ?= SS TT FF
CHECKS_PRE_CTS_ODB ?= build/flow/3_5_place_dp.odb
CHECKS_CHAINS ?= build/flow/4_cts.scan_chains.txt
CHECKS_SDC ?= constraints/pims_func.sdc
CHECKS_PLATFORM ?= build/flow/platform
CHECKS_IR_REPORT ?= build/signoff/pims/report.json
CHECKS_PYTHON ?= $(or $(PYTHON_EXE),python3)
CHECKS_DESIGN ?= design.json

CHECKS_OPENROAD = openroad -no_init -no_splash -threads $(CHECKS_THREADS) -exit
CHECKS_MODELS = tb/models/ICGx2_ASAP7_75t_L.sv tb/models/fakeram_256x64.sv
CHECKS_CELLS = $(CHECKS_OUT)/cells.v
CHECKS_RUN = set -o pipefail; mkdir -p $(CHECKS_OUT)/selftest;
CHECKS_LIST := idle-ratio slvt-share track-share utilization clock-tree gds-ceiling scan-shift xcheck clock-gates peak-clear-proof
CHECKS_SELFTESTS := $(addsuffix -selftest,$(CHECKS_LIST))

.PHONY: checks checks-selftest checks-cells checks-placed $(CHECKS_LIST) $(CHECKS_SELFTESTS)

# CELL MODELS
# The kit's RVT models, copied under the L and SL names, with the project's own
# sequential models. The clock gate comes from tb/models.
checks-cells:
	@mkdir -p $(CHECKS_OUT)
	python3 scripts/cell_models.py --skip ICGx2_ASAP7_75t_L --out $(CHECKS_CELLS)

# Netlist and estimated parasitics of the detailed placement, for running the
# checks before the final views exist.
checks-placed:
	@mkdir -p $(CHECKS_OUT)/placed
	ODB=$(CHECKS_PRE_CTS_ODB) PLATFORM_DIR=$(CHECKS_PLATFORM) OUT=$(CHECKS_OUT)/placed/3_5_place_dp \
	  $(CHECKS_OPENROAD) scripts/placed_views.tcl > $(CHECKS_OUT)/placed/placed_views.log 2>&1

# IDLE RATIO
IDLE_RATIO = python3 scripts/idle_ratio.py --netlist $(CHECKS_NETLIST) --spef $(CHECKS_SPEF) --sdc $(CHECKS_SDC) \
  --cells $(CHECKS_CELLS) --models $(CHECKS_MODELS) --threads $(CHECKS_THREADS) --design $(CHECKS_DESIGN)

idle-ratio: checks-cells
	@mkdir -p $(CHECKS_OUT)/idle
	python3 scripts/gate_netlist.py $(CHECKS_NETLIST) --out $(CHECKS_OUT)/idle/sim_netlist.v
	$(IDLE_RATIO) --sim-netlist $(CHECKS_OUT)/idle/sim_netlist.v --out $(CHECKS_OUT)/idle

# Every clock gate held open: SB traffic then clocks the whole design.
idle-ratio-selftest: checks-cells
	@mkdir -p $(CHECKS_OUT)/selftest/idle
	python3 scripts/gate_netlist.py $(CHECKS_NETLIST) --clock-gates-open --out $(CHECKS_OUT)/selftest/idle/sim_netlist.v
	$(CHECKS_RUN) ! $(IDLE_RATIO) --sim-netlist $(CHECKS_OUT)/selftest/idle/sim_netlist.v \
	  --out $(CHECKS_OUT)/selftest/idle | tee $(CHECKS_OUT)/selftest/idle.log
	grep -q 'IDLE RATIO FAIL: sb_peak draws' $(CHECKS_OUT)/selftest/idle.log
	@echo "IDLE RATIO SELFTEST PASS: the netlist with open clock gates was rejected"

# SLVT SHARE
slvt-share:
	$(CHECKS_RUN) ODB=$(CHECKS_ODB) $(CHECKS_OPENROAD) scripts/slvt_share.tcl

# Every RVT cell moved to its SLVT master.
slvt-share-selftest:
	$(CHECKS_RUN) IN=$(CHECKS_ODB) OUT=$(CHECKS_OUT)/selftest/slvt.odb VARIANT=slvt $(CHECKS_OPENROAD) scripts/odb_variant.tcl
	$(CHECKS_RUN) ! ODB=$(CHECKS_OUT)/selftest/slvt.odb $(CHECKS_OPENROAD) scripts/slvt_share.tcl | tee $(CHECKS_OUT)/selftest/slvt.log
	grep -q 'SLVT SHARE FAIL: .* are SLVT' $(CHECKS_OUT)/selftest/slvt.log
	@echo "SLVT SHARE SELFTEST PASS: the database with SLVT cells for RVT ones was rejected"

# TRACK SHARE
track-share:
	$(CHECKS_RUN) ODB=$(CHECKS_ODB) IR_REPORT=$(CHECKS_IR_REPORT) $(CHECKS_OPENROAD) scripts/track_share.tcl

# The floorplan database has no grid yet.
track-share-selftest:
	$(CHECKS_RUN) ! ODB=$(CHECKS_FLOORPLAN_ODB) IR_REPORT= $(CHECKS_OPENROAD) scripts/track_share.tcl | tee $(CHECKS_OUT)/selftest/track.log
	grep -q 'TRACK SHARE FAIL: no supply wires on M6' $(CHECKS_OUT)/selftest/track.log
	@echo "TRACK SHARE SELFTEST PASS: the database without a grid was rejected"

# UTILIZATION
utilization:
	$(CHECKS_RUN) ODB=$(CHECKS_FLOORPLAN_ODB) $(CHECKS_OPENROAD) scripts/utilization.tcl

# Every fourth standard cell removed.
utilization-selftest:
	$(CHECKS_RUN) IN=$(CHECKS_FLOORPLAN_ODB) OUT=$(CHECKS_OUT)/selftest/thin.odb VARIANT=thin $(CHECKS_OPENROAD) scripts/odb_variant.tcl
	$(CHECKS_RUN) ! ODB=$(CHECKS_OUT)/selftest/thin.odb $(CHECKS_OPENROAD) scripts/utilization.tcl | tee $(CHECKS_OUT)/selftest/utilization.log
	grep -q 'UTILIZATION FAIL: .*target' $(CHECKS_OUT)/selftest/utilization.log
	@echo "UTILIZATION SELFTEST PASS: the floorplan with a quarter of its cells removed was rejected"

# CLOCK TREE
# One corner a session, each with its own extracted parasitics.
clock-tree:
	$(CHECKS_RUN) for corner in $(CHECKS_CORNERS); do \
	  CORNER=$$corner ODB=$(CHECKS_CTS_ODB) SPEF=$(CHECKS_SPEF_DIR)/pims_$$corner.spef SDC=$(CHECKS_SDC) \
	  PLATFORM_DIR=$(CHECKS_PLATFORM) $(CHECKS_OPENROAD) scripts/clock_tree.tcl | grep -v 'STA-1212' || exit 1; \
	done

# The placed database before the tree.
clock-tree-selftest:
	$(CHECKS_RUN) ! ODB=$(CHECKS_PRE_CTS_ODB) SDC=$(CHECKS_SDC) PLATFORM_DIR=$(CHECKS_PLATFORM) \
	  $(CHECKS_OPENROAD) scripts/clock_tree.tcl | grep -v 'STA-1212' | tee $(CHECKS_OUT)/selftest/clock.log
	grep -q 'CLOCK TREE FAIL: .* holds no clock tree' $(CHECKS_OUT)/selftest/clock.log
	@echo "CLOCK TREE SELFTEST PASS: the database without a clock tree was rejected"

# GDS CEILING
gds-ceiling:
	$(CHECKS_PYTHON) scripts/gds_ceiling.py --gds $(CHECKS_GDS)

# One square on M8 added to the top cell.
gds-ceiling-selftest:
	@mkdir -p $(CHECKS_OUT)/selftest
	$(CHECKS_PYTHON) scripts/gds_add_shape.py --gds $(CHECKS_GDS) --layer 80/0 --out $(CHECKS_OUT)/selftest/m8.gds
	$(CHECKS_RUN) ! $(CHECKS_PYTHON) scripts/gds_ceiling.py --gds $(CHECKS_OUT)/selftest/m8.gds | tee $(CHECKS_OUT)/selftest/gds.log
	grep -q 'GDS CEILING FAIL: 1 shapes on M8' $(CHECKS_OUT)/selftest/gds.log
	@echo "GDS CEILING SELFTEST PASS: the GDS with a shape on M8 was rejected"

# SCAN SHIFT
SCAN_SHIFT = python3 scripts/scan_shift.py --chains $(CHECKS_CHAINS) --cells $(CHECKS_CELLS) --models $(CHECKS_MODELS)

scan-shift: checks-cells
	@mkdir -p $(CHECKS_OUT)/scan
	python3 scripts/gate_netlist.py $(CHECKS_NETLIST) --out $(CHECKS_OUT)/scan/sim_netlist.v
	$(SCAN_SHIFT) --netlist $(CHECKS_OUT)/scan/sim_netlist.v --out $(CHECKS_OUT)/scan

# Two neighbours in chain 5 take each other's scan input, so the first one
# loops on itself and drops out of the chain.
SCAN_BREAK_CHAIN ?= 5
SCAN_BREAK_POSITION ?= 200

scan-shift-selftest: checks-cells
	@mkdir -p $(CHECKS_OUT)/selftest/scan
	python3 scripts/gate_netlist.py $(CHECKS_NETLIST) --out $(CHECKS_OUT)/selftest/scan/sim_netlist.v --swap-si \
	  "$$(awk '$$1 == $(SCAN_BREAK_CHAIN) && $$2 == $(SCAN_BREAK_POSITION) {print $$3}' $(CHECKS_CHAINS))" \
	  "$$(awk '$$1 == $(SCAN_BREAK_CHAIN) && $$2 == $(SCAN_BREAK_POSITION) + 1 {print $$3}' $(CHECKS_CHAINS))"
	$(CHECKS_RUN) ! $(SCAN_SHIFT) --netlist $(CHECKS_OUT)/selftest/scan/sim_netlist.v --out $(CHECKS_OUT)/selftest/scan \
	  | tee $(CHECKS_OUT)/selftest/scan.log
	grep -q '^chain $(SCAN_BREAK_CHAIN): .* [1-9][0-9]* wrong' $(CHECKS_OUT)/selftest/scan.log
	grep -q 'SCAN SHIFT FAIL: 1 of 16 chains' $(CHECKS_OUT)/selftest/scan.log
	@echo "SCAN SHIFT SELFTEST PASS: the netlist with two scan inputs of chain $(SCAN_BREAK_CHAIN) exchanged was rejected"

# AGGREGATE
# Every check runs even when an earlier one fails; the summary lists each
# verdict with its figures.
checks:
	@mkdir -p $(CHECKS_OUT)/logs
	@failed=""; \
	{ echo "# check verdict figures"; \
	  echo "# inputs: odb $(CHECKS_ODB), netlist $(CHECKS_NETLIST), spef $(CHECKS_SPEF), gds $(CHECKS_GDS)"; \
	  echo "# floorplan $(CHECKS_FLOORPLAN_ODB), clock tree $(CHECKS_CTS_ODB), chains $(CHECKS_CHAINS)"; } \
	  > $(CHECKS_OUT)/summary.txt; \
	for check in $(CHECKS_LIST); do \
	  log=$(CHECKS_OUT)/logs/$$check.log; \
	  if $(MAKE) --no-print-directory $$check > $$log 2>&1; then status=PASS; else status=FAIL; failed="$$failed $$check"; fi; \
	  figures="$$(grep -h '^FIGURE' $$log | cut -d' ' -f2- | paste -sd ',' - | sed 's/,/, /g')"; \
	  printf '%-15s %-4s %s\n' $$check $$status "$$figures" | tee -a $(CHECKS_OUT)/summary.txt; \
	done; \
	if [ -n "$$failed" ]; then echo "failed checks:$$failed" | tee -a $(CHECKS_OUT)/summary.txt; exit 1; fi

checks-selftest:
	@mkdir -p $(CHECKS_OUT)/logs
	@failed=""; \
	for check in $(CHECKS_SELFTESTS); do \
	  log=$(CHECKS_OUT)/logs/$$check.log; \
	  if $(MAKE) --no-print-directory $$check > $$log 2>&1; then status=pass; else status=FAIL; failed="$$failed $$check"; fi; \
	  printf '%-22s %s\n' $$check $$status; \
	done; \
	if [ -n "$$failed" ]; then echo "failed self-tests:$$failed"; exit 1; fi
