# ECO 1: PEAK CLEAR
# The frozen RTL and bench stay as released in 1.1. The ECO's patches are
# applied to a copy in build/eco1/src, which everything of the ECO reads.

ECO1_DIR ?= build/eco1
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
