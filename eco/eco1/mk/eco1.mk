# ECO 1: PEAK CLEAR
# The frozen RTL and bench stay as released in 1.1. The ECO's patches are
# applied to a copy in build/eco1/src, which everything of the ECO reads.

FLOW_DIR ?= build/flow
ECO1_DIR ?= build/eco1
ECO1_FLOW := $(ECO1_DIR)/flow
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_FROZEN := $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv))

.PHONY: eco1-src

$(ECO1_DIR)/stamps/src.inputs: FORCE
	$(call FLOW_HASH,$(ECO1_FROZEN) $(ECO1_PATCHES),)
$(ECO1_SRC)/done: $(ECO1_DIR)/stamps/src.inputs
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO1_SRC) < $$patch || exit 1; done
	touch $@
eco1-src: $(ECO1_SRC)/done

# SYNTHESIS OF THE PATCHED COPY
# The frozen flow's synthesis script, unchanged, on the patched RTL.
ECO1_SYNTH := $(ECO1_DIR)/synth
ECO1_RTL = $(ECO1_SRC)/rtl/pims_pkg.sv $(filter-out $(ECO1_SRC)/rtl/pims_pkg.sv,$(sort $(wildcard $(ECO1_SRC)/rtl/*.sv)))

.PHONY: eco1-synth

$(ECO1_DIR)/stamps/synth.inputs: $(ECO1_SRC)/done FORCE
	$(call FLOW_HASH,flow/synth.tcl $(ECO1_RTL),depth=$(UOP_QUEUE_DEPTH) period=$(CLOCK_PERIOD_PS))
$(ECO1_SYNTH)/1_synth.v: $(ECO1_DIR)/stamps/synth.inputs
	$(FLOW_LOG) mkdir -p $(ECO1_SYNTH)/logs
	FLOW_DIR=$(ECO1_SYNTH) RTL_FILES="$(ECO1_RTL)" UOP_QUEUE_DEPTH=$(UOP_QUEUE_DEPTH) \
	  CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) YOSYS_MAX_THREADS=$(THREADS) \
	  yosys -q -l $(ECO1_SYNTH)/logs/1_synth.log -c flow/synth.tcl > /dev/null
	grep -E 'cells$$|Chip area' $(ECO1_SYNTH)/synth_stat.txt
eco1-synth: $(ECO1_SYNTH)/1_synth.v

# ECO STAGES
# On release 1.1's final database from the unchanged flow. Each stage writes
# its own checkpoint in build/eco1/flow, which shares the flow's platform.
ECO1_OPENROAD = FLOW_DIR=$(ECO1_FLOW) THREADS=$(THREADS) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) \
  openroad -no_init -no_splash -threads $(THREADS) -exit
ECO1_SINKS := 'peak_occupancy\[\d\]_reg/D' 'u_pc[01]\.u_root_gate\.u_icg/ENA'
ECO1_ROUNDS ?= 8
ECO1_DRT_ITERATIONS ?= 8
ECO1_TOP_LAYER ?= M5

.PHONY: eco1 eco1-report eco1-wires eco1-wires-selftest eco1-fill-selftest

$(ECO1_FLOW)/platform: $(FLOW_DIR)/platform/done
	mkdir -p $(ECO1_FLOW)/logs
	ln -sfn $(abspath $(FLOW_DIR))/platform $@

# The grid is 1.1's, so are its feed points.
$(ECO1_FLOW)/power_sources.toml: $(FLOW_DIR)/2_pdn.odb
	mkdir -p $(ECO1_FLOW)
	cp $(FLOW_DIR)/power_sources.toml $@

# Patch: the changed registers' cones copied in, dead gates swept, new cells
# legalized, fill restored
$(ECO1_DIR)/stamps/patch.inputs: $(ECO1_SYNTH)/1_synth.v $(FLOW_DIR)/1_synth.v $(FLOW_DIR)/7_eco.odb FORCE
	$(call FLOW_HASH,flow/setup.tcl flow/eco1_cones.py flow/eco1_patch.tcl $(ECO1_SYNTH)/1_synth.v $(FLOW_DIR)/1_synth.v $(FLOW_DIR)/7_eco.odb,sinks=$(ECO1_SINKS))
$(ECO1_FLOW)/8_1_patch.odb: $(ECO1_DIR)/stamps/patch.inputs $(ECO1_FLOW)/platform
	python3 flow/eco1_cones.py --netlist $(ECO1_SYNTH)/1_synth.v --frozen $(FLOW_DIR)/1_synth.v \
	  --lef '$(FLOW_DIR)/platform/lef/cells/*.lef' --sink $(ECO1_SINKS) --out $(ECO1_FLOW)/cones.json
	$(FLOW_LOG) FROZEN_DB=$(FLOW_DIR)/7_eco.odb $(ECO1_OPENROAD) flow/eco1_patch.tcl 2>&1 | tee $(ECO1_FLOW)/logs/8_1_patch.log | grep -v '^eco1:   '
$(ECO1_FLOW)/8_1_patch.def: $(ECO1_FLOW)/8_1_patch.odb
	@test -s $@

# Held-wire route in rounds. A round releases the held signal nets beside the
# markers that the router left, or, once it leaves none, beside the markers of
# a whole check of the spliced result; exit 3 asks for another round.
$(ECO1_DIR)/stamps/route.inputs: $(ECO1_FLOW)/8_1_patch.odb FORCE
	$(call FLOW_HASH,flow/eco1_route.py flow/eco1_splice.py flow/eco1_check.py $(ECO1_FLOW)/8_1_patch.def $(ECO1_FLOW)/touched_nets.txt,rounds=$(ECO1_ROUNDS) iterations=$(ECO1_DRT_ITERATIONS) adjustment=$(GRT_ADJUSTMENT) top=$(ECO1_TOP_LAYER))
ECO1_ROUTE_ENV = FLOW_DIR=$(ECO1_FLOW) THREADS=$(THREADS) ECO_TOP_LAYER=$(ECO1_TOP_LAYER) STAGE=8_2_route \
  GRT_ADJUSTMENT=$(GRT_ADJUSTMENT) DRT_END_ITERATION=$(ECO1_DRT_ITERATIONS)
$(ECO1_FLOW)/8_2_route.def: $(ECO1_DIR)/stamps/route.inputs
	rm -f $(ECO1_FLOW)/8_2_route_released.txt $@
	set -o pipefail; for round in $$(seq 1 $(ECO1_ROUNDS)); do \
	  $(ECO1_ROUTE_ENV) SOURCE=8_1_patch openroad -python -no_init -no_splash -threads $(THREADS) -exit flow/eco1_route.py \
	    > $(ECO1_FLOW)/logs/8_2_route_$$round.log 2>&1; status=$$?; \
	  grep '^eco1_route' $(ECO1_FLOW)/logs/8_2_route_$$round.log; \
	  if [ $$status = 0 ]; then \
	    python3 flow/eco1_splice.py --patched $(ECO1_FLOW)/8_1_patch.def --routed $(ECO1_FLOW)/8_2_route_scratch.def \
	      --nets $(ECO1_FLOW)/8_2_route_nets.txt --touched $(ECO1_FLOW)/touched_nets.txt --out $@ || exit 1; \
	    $(ECO1_ROUTE_ENV) openroad -python -no_init -no_splash -threads $(THREADS) -exit flow/eco1_check.py \
	      > $(ECO1_FLOW)/logs/8_2_check_$$round.log 2>&1; status=$$?; \
	    grep '^eco1_check' $(ECO1_FLOW)/logs/8_2_check_$$round.log; \
	    [ $$status = 0 ] && break; \
	    rm -f $@; \
	  fi; \
	  [ $$status = 3 ] || { echo "eco1: route round $$round failed"; exit 1; }; \
	  [ $$round = $(ECO1_ROUNDS) ] && { echo "eco1: markers left after $$round rounds"; exit 1; }; \
	done

# Routed database, its GDS and views
$(ECO1_DIR)/stamps/finish.inputs: $(ECO1_FLOW)/8_2_route.def FORCE
	$(call FLOW_HASH,flow/setup.tcl flow/eco1_finish.tcl $(ECO1_FLOW)/8_2_route.def,)
$(ECO1_FLOW)/8_eco1.odb: $(ECO1_DIR)/stamps/finish.inputs
	$(FLOW_LOG) $(ECO1_OPENROAD) flow/eco1_finish.tcl 2>&1 | tee $(ECO1_FLOW)/logs/8_eco1.log
$(ECO1_FLOW)/8_eco1.def $(ECO1_FLOW)/8_eco1.v: $(ECO1_FLOW)/8_eco1.odb
	@test -s $@
$(ECO1_DIR)/stamps/gds.inputs: $(ECO1_FLOW)/8_eco1.odb FORCE
	$(call FLOW_HASH,flow/stream.py $(ECO1_FLOW)/8_eco1.def $(FLOW_DIR)/stamps/platform.inputs,)
$(ECO1_FLOW)/8_eco1.gds: $(ECO1_DIR)/stamps/gds.inputs
	$(FLOW_LOG) $(PYTHON_EXE) flow/stream.py --def $(ECO1_FLOW)/8_eco1.def --platform $(ECO1_FLOW)/platform \
	  --top pims --out $@ 2>&1 | tee $(ECO1_FLOW)/logs/8_gds.log
eco1: $(ECO1_FLOW)/8_eco1.odb $(ECO1_FLOW)/8_eco1.gds $(ECO1_FLOW)/power_sources.toml

# Timing, slew and clock figures of the ECO's database, and the new paths
$(ECO1_FLOW)/8_eco1.report: $(ECO1_FLOW)/8_eco1.odb flow/final_report.tcl flow/clock_report.tcl flow/eco1_paths.tcl constraints/pims_func.sdc
	$(FLOW_LOG) for corner in SS TT FF; do \
	  CORNER=$$corner FINAL_DB=8_eco1 $(ECO1_OPENROAD) flow/final_report.tcl > $(ECO1_FLOW)/logs/8_eco1_$$corner.log 2>&1 || exit 1; \
	  CORNER=$$corner STAGE=8_eco1 SPEF=$(ECO1_FLOW)/8_eco1_$$corner.spef $(ECO1_OPENROAD) flow/clock_report.tcl \
	    > $(ECO1_FLOW)/logs/8_eco1.clock_$$corner.log 2>&1 || exit 1; \
	  CORNER=$$corner $(ECO1_OPENROAD) flow/eco1_paths.tcl > $(ECO1_FLOW)/logs/8_eco1_paths_$$corner.log 2>&1 || exit 1; \
	done
	{ for corner in SS TT FF; do sed -n '/^final /,$$p' $(ECO1_FLOW)/logs/8_eco1_$$corner.log; \
	    sed -n '/^eco1 paths/,$$p' $(ECO1_FLOW)/logs/8_eco1_paths_$$corner.log; done; \
	  cat $(ECO1_FLOW)/8_eco1.clock_{SS,TT,FF}.txt; } > $@
	cat $@
eco1-report: $(ECO1_FLOW)/8_eco1.report

# The clock nets keep their routed wires: every net's shapes against 1.1's
eco1-wires: $(ECO1_FLOW)/8_eco1.odb
	$(FLOW_LOG) openroad -python -no_init -no_splash -exit flow/eco1_wires.py --frozen $(FLOW_DIR)/7_eco.odb --eco $(ECO1_FLOW)/8_eco1.odb \
	  --out $(ECO1_FLOW)/8_eco1.wires.txt 2>&1 | tee $(ECO1_FLOW)/logs/8_eco1_wires.log

# A copy of the ECO's database with one clock net's wires taken off must fail.
eco1-wires-selftest: $(ECO1_FLOW)/8_eco1.odb
	@mkdir -p $(ECO1_DIR)/selftest
	IN=$(ECO1_FLOW)/8_eco1.odb OUT=$(ECO1_DIR)/selftest/clock_wire.odb $(ECO1_OPENROAD) flow/eco1_damage.tcl
	! openroad -python -no_init -no_splash -exit flow/eco1_wires.py --frozen $(FLOW_DIR)/7_eco.odb --eco $(ECO1_DIR)/selftest/clock_wire.odb \
	  --out $(ECO1_DIR)/selftest/clock_wire.txt > $(ECO1_DIR)/selftest/clock_wire.log 2>&1
	grep -q 'ECO1 WIRES FAIL: 1 clock nets have new wires' $(ECO1_DIR)/selftest/clock_wire.log
	@echo "ECO1 WIRES SELFTEST PASS: the database with one clock net's wires taken off was rejected"

# FROZEN TABLE
# Written from the patch stage's swept cells and removed fill and from the
# layers that the patch's wires use; make frozen copies it into signoff/.
ECO1_FROZEN_TOML := signoff/pims_eco1_frozen.toml
.PHONY: frozen frozen-check
$(ECO1_FLOW)/frozen.toml: eco1-wires
	python3 flow/eco1_frozen.py --changes $(ECO1_FLOW)/8_1_patch.changes --wires $(ECO1_FLOW)/8_eco1.wires.txt \
	  --start $(FLOW_DIR)/7_eco.odb --top-layer $(ECO1_TOP_LAYER) --out $@
ECO1_FROZEN_HEADER = echo '\# Generated by flow/eco1_frozen.py ($(ECO1_FLOW)/frozen.toml); make frozen copies it here'
frozen: $(ECO1_FLOW)/frozen.toml
	{ $(ECO1_FROZEN_HEADER); cat $<; } > $(ECO1_FROZEN_TOML)
frozen-check: $(ECO1_FLOW)/frozen.toml
	{ $(ECO1_FROZEN_HEADER); cat $<; } | cmp -s - $(ECO1_FROZEN_TOML) || \
	  { echo "$(ECO1_FROZEN_TOML) is stale: run make frozen and commit it"; exit 1; }

# The finish stage must reject a spliced DEF with one fill cell taken out.
eco1-fill-selftest: $(ECO1_FLOW)/8_2_route.def
	@mkdir -p $(ECO1_DIR)/selftest/fill/logs
	ln -sfn $(abspath $(FLOW_DIR))/platform $(ECO1_DIR)/selftest/fill/platform
	python3 -c "import re, sys; text = open(sys.argv[1]).read(); \
	  name = re.search(r'\n    - (FILLER_\S+) ', text).group(1); \
	  text = re.sub(r'\n    - ' + name + r' .*?;', '', text, count=1, flags=re.S); \
	  count = int(re.search(r'\nCOMPONENTS (\d+) ;', text).group(1)); \
	  text = text.replace(f'\nCOMPONENTS {count} ;', f'\nCOMPONENTS {count - 1} ;'); \
	  open(sys.argv[2], 'w').write(text); print('fill cell', name, 'taken out')" \
	  $(ECO1_FLOW)/8_2_route.def $(ECO1_DIR)/selftest/fill/8_2_route.def
	! FLOW_DIR=$(ECO1_DIR)/selftest/fill THREADS=$(THREADS) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/eco1_finish.tcl > $(ECO1_DIR)/selftest/fill/finish.log 2>&1
	grep -q 'eco1: 1 empty sites in the rows' $(ECO1_DIR)/selftest/fill/finish.log
	@echo "ECO1 FILL SELFTEST PASS: the database with one fill cell taken out was rejected"
