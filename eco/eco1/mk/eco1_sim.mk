# ECO 1 BENCH SIMULATION
# The patched bench on the patched RTL, both from build/eco1/src, built and
# run by the recipe of make sim. The file lists are quoted so that the inner
# make expands them, after eco1-src has written the copy.

ECO1_SIM_OUT ?= $(ECO1_DIR)/sim

.PHONY: eco1-sim

eco1-sim: eco1-src
	$(MAKE) --no-print-directory sim SIM_OUT=$(ECO1_SIM_OUT) \
	  SIM_RTL='$$(ECO1_SRC)/rtl/pims_pkg.sv $$(filter-out $$(ECO1_SRC)/rtl/pims_pkg.sv,$$(sort $$(wildcard $$(ECO1_SRC)/rtl/*.sv)))' \
	  SIM_MODELS='$$(sort $$(wildcard $$(ECO1_SRC)/tb/models/*.sv))' \
	  SIM_BENCH='$$(ECO1_SRC)/tb/pims_ref_model.sv $$(ECO1_SRC)/tb/pims_tb.sv'
