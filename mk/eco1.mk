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
