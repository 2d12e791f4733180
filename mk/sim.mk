# BENCH SIMULATION

SIM_OUT ?= build/sim
SIM_THREADS ?= 4
SIM_PERIOD_NS ?= 1.25

SIM_RTL = rtl/pims_pkg.sv $(filter-out rtl/pims_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_MODELS = $(sort $(wildcard tb/models/*.sv))
SIM_BENCH = tb/pims_ref_model.sv tb/pims_tb.sv
SIM_BIN = $(SIM_OUT)/obj/pims_tb

# run names and their plusargs
SIM_RUNS := workload sb_peak kernel_load mode_switch staging_swap ab_write overflow \
            core_reset mc_reset regport errors random
SIM_ARGS_random := +seed=1

# queue depths other than the design's 16, and the runs on each bench
SIM_DEPTHS ?= 8 4
SIM_DEPTH_RUNS = write_buffer
SIM_DEPTH_RUNS_8 = write_buffer mode_change

SIM_VERILATE = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
  -j $(SIM_THREADS) --build-jobs $(SIM_THREADS) --top-module pims_tb -o pims_tb

.PHONY: sim sim-build sim-depths

sim-build: $(SIM_BIN)

$(SIM_BIN): $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH) mk/sim.mk
	@mkdir -p $(SIM_OUT)
	$(SIM_VERILATE) --Mdir $(SIM_OUT)/obj \
	  $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH) > $(SIM_OUT)/build.log 2>&1 \
	  || { tail -n 40 $(SIM_OUT)/build.log; exit 1; }

sim: $(SIM_BIN)
	@failed=""; \
	for run in $(or $(TEST),$(SIM_RUNS)); do \
	  log=$(SIM_OUT)/$$run.log; \
	  start=$$(date +%s.%N); \
	  $(SIM_BIN) +test=$$run $$(case $$run in random) echo "$(SIM_ARGS_random)";; esac) \
	    +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  end=$$(date +%s.%N); \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    status=pass; else status=FAIL; failed="$$failed $$run"; fi; \
	  printf '%-18s %-5s %6.2f s  %s\n' $$run $$status $$(echo "$$end - $$start" | bc) "$$(grep -m1 'BENCH FAIL' $$log)"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed runs:$$failed"; exit 1; fi

# The bench passes its depth to pims only with PIMS_TB_DEPTH defined, so the
# design keeps its own parameters in every other build.
$(SIM_OUT)/depth%/obj/pims_tb: $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH) mk/sim.mk
	@mkdir -p $(SIM_OUT)/depth$*
	$(SIM_VERILATE) --Mdir $(SIM_OUT)/depth$*/obj -GQUEUE_DEPTH=$* +define+PIMS_TB_DEPTH \
	  $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH) > $(SIM_OUT)/depth$*/build.log 2>&1 \
	  || { tail -n 40 $(SIM_OUT)/depth$*/build.log; exit 1; }

sim-depths: $(foreach depth,$(SIM_DEPTHS),$(SIM_OUT)/depth$(depth)/obj/pims_tb)
	@failed=""; \
	for item in $(foreach depth,$(SIM_DEPTHS),$(addsuffix :$(depth),$(or $(SIM_DEPTH_RUNS_$(depth)),$(SIM_DEPTH_RUNS)))); do \
	  run=$${item%:*}; depth=$${item#*:}; \
	  log=$(SIM_OUT)/depth$$depth/$$run.log; \
	  start=$$(date +%s.%N); \
	  $(SIM_OUT)/depth$$depth/obj/pims_tb +test=$$run +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  end=$$(date +%s.%N); \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    status=pass; else status=FAIL; failed="$$failed $$run/$$depth"; fi; \
	  printf '%s depth %-3s %-5s %6.2f s  %s\n' $$run $$depth $$status $$(echo "$$end - $$start" | bc) "$$(grep -m1 'BENCH FAIL' $$log)"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed runs:$$failed"; exit 1; fi
