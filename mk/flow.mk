# PHYSICAL FLOW

FLOW_DIR ?= build/flow
THREADS ?= 8
RTL_FILES ?= rtl/pims_pkg.sv $(filter-out rtl/pims_pkg.sv,$(sort $(wildcard rtl/*.sv)))
UOP_QUEUE_DEPTH ?= 16
CLOCK_PERIOD_PS ?= 1250
PYTHON_EXE ?= python3

# floorplan
# The outline is frozen: release 1.0 sized the core for 53% of its area after
# scan insertion, and integration places the block by it.
CORE_HEIGHT ?= 131.76
MACRO_CHANNEL ?= 20

# power grid
PDN_M6_WIDTH ?= 0.544
PDN_M6_PITCH ?= 4.0
PDN_M7_WIDTH ?= 0.544
PDN_M7_PITCH ?= 4.0

# placement and routing
PLACE_DENSITY ?= 0.60
MAX_ROUTING_LAYER ?= M7

FLOW_ENV = FLOW_DIR=$(FLOW_DIR) THREADS=$(THREADS) CORE_HEIGHT=$(CORE_HEIGHT) \
  MACRO_CHANNEL=$(MACRO_CHANNEL) PDN_M6_WIDTH=$(PDN_M6_WIDTH) PDN_M6_PITCH=$(PDN_M6_PITCH) \
  PDN_M7_WIDTH=$(PDN_M7_WIDTH) PDN_M7_PITCH=$(PDN_M7_PITCH) PLACE_DENSITY=$(PLACE_DENSITY) \
  MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER)
OPENROAD = $(FLOW_ENV) openroad -no_init -no_splash -threads $(THREADS) -exit

# A stage reruns when the hash of its inputs changes, not their dates. Each
# stage's .inputs file is rewritten only when its content differs.
FLOW_HASH = @mkdir -p $(@D); { sha256sum $(1); echo '$(2)'; } > $@.new; \
  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
FLOW_LOG = set -o pipefail; mkdir -p $(FLOW_DIR)/logs;

SHELL := /bin/bash
.PHONY: FORCE platform synth floorplan pdn place-gp place ci-place check-floorplan check-floorplan-selftest grid-ir
FORCE:

ORFS_ASAP7 := $(FLOW_HOME)/platforms/asap7
PLATFORM_SOURCES := $(ORFS_ASAP7)/lef/asap7_tech_1x_201209.lef $(ORFS_ASAP7)/rcx_patterns.rules \
  $(ORFS_ASAP7)/setRC.tcl $(ORFS_ASAP7)/openRoad/make_tracks.tcl $(ORFS_ASAP7)/KLayout/asap7.lyt

# STAGE 0, PLATFORM
$(FLOW_DIR)/stamps/platform.inputs: FORCE
	$(call FLOW_HASH,flow/platform.py $(PLATFORM_SOURCES),)
$(FLOW_DIR)/platform/done: $(FLOW_DIR)/stamps/platform.inputs
	python3 flow/platform.py --out $(FLOW_DIR)/platform
	touch $@
platform: $(FLOW_DIR)/platform/done

# STAGE 1, SYNTHESIS
$(FLOW_DIR)/stamps/synth.inputs: FORCE
	$(call FLOW_HASH,flow/synth.tcl $(RTL_FILES),depth=$(UOP_QUEUE_DEPTH) period=$(CLOCK_PERIOD_PS) files=$(RTL_FILES))
$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/stamps/synth.inputs
	$(FLOW_LOG) FLOW_DIR=$(FLOW_DIR) RTL_FILES="$(RTL_FILES)" UOP_QUEUE_DEPTH=$(UOP_QUEUE_DEPTH) \
	  CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) YOSYS_MAX_THREADS=$(THREADS) \
	  yosys -q -l $(FLOW_DIR)/logs/1_synth.log -c flow/synth.tcl > /dev/null
	grep -E 'cells$$|Chip area' $(FLOW_DIR)/synth_stat.txt
synth: $(FLOW_DIR)/1_synth.v

# STAGE 2, FLOORPLAN AND SCAN FLOPS
$(FLOW_DIR)/stamps/floorplan.inputs: $(FLOW_DIR)/1_synth.v $(FLOW_DIR)/platform/done FORCE
	$(call FLOW_HASH,flow/setup.tcl flow/floorplan.tcl flow/scan_swap.tcl constraints/pims_func.sdc $(FLOW_DIR)/1_synth.v $(FLOW_DIR)/stamps/platform.inputs,core_height=$(CORE_HEIGHT) channel=$(MACRO_CHANNEL))
$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/stamps/floorplan.inputs
	$(FLOW_LOG) $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(FLOW_DIR)/logs/2_floorplan.log
floorplan: $(FLOW_DIR)/2_floorplan.odb

# STAGE 3, POWER GRID
$(FLOW_DIR)/stamps/pdn.inputs: $(FLOW_DIR)/2_floorplan.odb FORCE
	$(call FLOW_HASH,flow/setup.tcl flow/pdn.tcl $(FLOW_DIR)/2_floorplan.odb,m6=$(PDN_M6_WIDTH)/$(PDN_M6_PITCH) m7=$(PDN_M7_WIDTH)/$(PDN_M7_PITCH))
$(FLOW_DIR)/2_pdn.odb: $(FLOW_DIR)/stamps/pdn.inputs
	$(FLOW_LOG) $(OPENROAD) flow/pdn.tcl 2>&1 | tee $(FLOW_DIR)/logs/2_pdn.log
pdn: $(FLOW_DIR)/2_pdn.odb

# STAGE 4, PLACEMENT
$(FLOW_DIR)/stamps/place_gp.inputs: $(FLOW_DIR)/2_pdn.odb FORCE
	$(call FLOW_HASH,flow/setup.tcl flow/global_place.tcl flow/scan_stitch.tcl constraints/pims_func.sdc $(FLOW_DIR)/2_pdn.odb,density=$(PLACE_DENSITY) top=$(MAX_ROUTING_LAYER))
$(FLOW_DIR)/3_3_place_gp.odb: $(FLOW_DIR)/stamps/place_gp.inputs
	$(FLOW_LOG) $(OPENROAD) flow/global_place.tcl 2>&1 | tee $(FLOW_DIR)/logs/3_3_place_gp.log
place-gp: $(FLOW_DIR)/3_3_place_gp.odb

$(FLOW_DIR)/stamps/place_dp.inputs: $(FLOW_DIR)/3_3_place_gp.odb FORCE
	$(call FLOW_HASH,flow/setup.tcl flow/detail_place.tcl flow/picture.py constraints/pims_func.sdc $(FLOW_DIR)/3_3_place_gp.odb,top=$(MAX_ROUTING_LAYER))
$(FLOW_DIR)/3_5_place_dp.odb: $(FLOW_DIR)/stamps/place_dp.inputs
	$(FLOW_LOG) $(OPENROAD) flow/detail_place.tcl 2>&1 | tee $(FLOW_DIR)/logs/3_5_place_dp.log
	$(PYTHON_EXE) flow/picture.py --def $(FLOW_DIR)/3_5_place_dp.def --platform $(FLOW_DIR)/platform \
	  --out $(FLOW_DIR)/3_5_place_dp.png
place: $(FLOW_DIR)/3_5_place_dp.odb

# Static drop at the typical corner, for sizing the M6 and M7 straps; outside CI.
grid-ir: $(FLOW_DIR)/3_5_place_dp.odb
	$(FLOW_LOG) CORNER=TT $(OPENROAD) flow/grid_ir.tcl 2>&1 | tee $(FLOW_DIR)/logs/grid_ir.log

# CI SUBSET
CHECK_FLOORPLAN = $(FLOW_ENV) openroad -no_init -no_splash -threads $(THREADS) -exit scripts/check_floorplan.tcl

ci-place: $(FLOW_DIR)/3_3_place_gp.odb
	$(FLOW_LOG) $(CHECK_FLOORPLAN) 2>&1 | tee $(FLOW_DIR)/logs/check_floorplan.log

check-floorplan: ci-place

# The check must reject a flow whose routing stops on M8.
check-floorplan-selftest: $(FLOW_DIR)/3_3_place_gp.odb
	$(FLOW_LOG) if $(subst MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER),MAX_ROUTING_LAYER=M8,$(CHECK_FLOORPLAN)) \
	  > $(FLOW_DIR)/logs/check_floorplan_selftest.log 2>&1; then \
	  echo "CHECK FLOORPLAN SELFTEST FAIL: a top routing layer of M8 was accepted"; exit 1; fi
	grep -q 'FAIL routing_layer' $(FLOW_DIR)/logs/check_floorplan_selftest.log
	@echo "CHECK FLOORPLAN SELFTEST PASS: a top routing layer of M8 was rejected"

# STAGE 5, CLOCK TREE
# From here on both the slow and the fast corner are loaded.
FLOW_CORNERS ?= SS FF
SETUP_MARGIN ?= 20
HOLD_MARGIN ?= 10
BRANCH_TOLERANCE ?= 20
LEAF_SPAN ?= 50
GATE_SPAN ?= 65
LEAF_SLEW ?= 50
CLOCK_VT_STEP ?= 8
GRT_ADJUSTMENT ?= 0.25
DRT_END_ITERATION ?= 64
ROUTE_ENV = CORNERS="$(FLOW_CORNERS)" SETUP_MARGIN=$(SETUP_MARGIN) HOLD_MARGIN=$(HOLD_MARGIN) \
  BRANCH_TOLERANCE=$(BRANCH_TOLERANCE) LEAF_SPAN=$(LEAF_SPAN) GATE_SPAN=$(GATE_SPAN) LEAF_SLEW=$(LEAF_SLEW) CLOCK_VT_STEP=$(CLOCK_VT_STEP) GRT_ADJUSTMENT=$(GRT_ADJUSTMENT) DRT_END_ITERATION=$(DRT_END_ITERATION)
CLOCK_REPORT = for corner in SS TT FF; do \
  CORNER=$$corner STAGE=$(1) SPEF=$(2) $(OPENROAD) flow/clock_report.tcl > $(FLOW_DIR)/logs/$(1).clock_$$corner.log 2>&1 || exit 1; \
  done; cat $(FLOW_DIR)/$(1).clock_{SS,TT,FF}.txt > $(FLOW_DIR)/$(1).clock.txt

.PHONY: cts grt route final final-report gds handoff picture

$(FLOW_DIR)/stamps/cts.inputs: $(FLOW_DIR)/3_5_place_dp.odb FORCE
	$(call FLOW_HASH,flow/setup.tcl flow/cts.tcl flow/scan_restitch.tcl flow/clock_report.tcl constraints/pims_func.sdc $(FLOW_DIR)/3_5_place_dp.odb,corners=$(FLOW_CORNERS) setup=$(SETUP_MARGIN) hold=$(HOLD_MARGIN) branch=$(BRANCH_TOLERANCE) leaf=$(LEAF_SPAN) gate=$(GATE_SPAN) leaf_slew=$(LEAF_SLEW))
$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/stamps/cts.inputs
	$(FLOW_LOG) $(ROUTE_ENV) $(OPENROAD) flow/cts.tcl 2>&1 | tee $(FLOW_DIR)/logs/4_cts.log
	$(call CLOCK_REPORT,4_cts,)
	cat $(FLOW_DIR)/4_cts.clock.txt
cts: $(FLOW_DIR)/4_cts.odb

# STAGE 6, GLOBAL ROUTE
$(FLOW_DIR)/stamps/grt.inputs: $(FLOW_DIR)/4_cts.odb FORCE
	$(call FLOW_HASH,flow/setup.tcl flow/global_route.tcl constraints/pims_func.sdc $(FLOW_DIR)/4_cts.odb,corners=$(FLOW_CORNERS) setup=$(SETUP_MARGIN) hold=$(HOLD_MARGIN) adjustment=$(GRT_ADJUSTMENT) top=$(MAX_ROUTING_LAYER))
$(FLOW_DIR)/5_1_grt.odb: $(FLOW_DIR)/stamps/grt.inputs
	$(FLOW_LOG) $(ROUTE_ENV) $(OPENROAD) flow/global_route.tcl 2>&1 | tee $(FLOW_DIR)/logs/5_1_grt.log
grt: $(FLOW_DIR)/5_1_grt.odb

# STAGE 7, DETAILED ROUTE
$(FLOW_DIR)/stamps/route.inputs: $(FLOW_DIR)/5_1_grt.odb FORCE
	$(call FLOW_HASH,flow/setup.tcl flow/detail_route.tcl $(FLOW_DIR)/5_1_grt.odb,iterations=$(DRT_END_ITERATION) top=$(MAX_ROUTING_LAYER))
$(FLOW_DIR)/5_2_route.odb: $(FLOW_DIR)/stamps/route.inputs
	$(FLOW_LOG) $(ROUTE_ENV) $(OPENROAD) flow/detail_route.tcl 2>&1 | tee $(FLOW_DIR)/logs/5_2_route.log
route: $(FLOW_DIR)/5_2_route.odb

# STAGE 8, FILL, FINAL VIEWS AND GDS
$(FLOW_DIR)/stamps/final.inputs: $(FLOW_DIR)/5_2_route.odb FORCE
	$(call FLOW_HASH,flow/setup.tcl flow/finish.tcl $(FLOW_DIR)/5_2_route.odb,)
$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/stamps/final.inputs
	$(FLOW_LOG) $(OPENROAD) flow/finish.tcl 2>&1 | tee $(FLOW_DIR)/logs/6_final.log
$(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.v: $(FLOW_DIR)/6_final.odb
	@test -s $@
final: $(FLOW_DIR)/6_final.odb

# Timing and clock figures of the final database, from its extracted parasitics
$(FLOW_DIR)/7_eco.report: $(FLOW_DIR)/7_eco.odb flow/final_report.tcl flow/clock_report.tcl constraints/pims_func.sdc
	$(FLOW_LOG) for corner in SS TT FF; do \
	  CORNER=$$corner FINAL_DB=7_eco $(OPENROAD) flow/final_report.tcl > $(FLOW_DIR)/logs/7_eco_$$corner.log 2>&1 || exit 1; \
	  CORNER=$$corner STAGE=7_eco SPEF=$(FLOW_DIR)/7_eco_$$corner.spef $(OPENROAD) flow/clock_report.tcl \
	    > $(FLOW_DIR)/logs/7_eco.clock_$$corner.log 2>&1 || exit 1; \
	done
	{ for corner in SS TT FF; do sed -n '/^final /,$$p' $(FLOW_DIR)/logs/7_eco_$$corner.log; done; \
	  cat $(FLOW_DIR)/7_eco.clock_{SS,TT,FF}.txt; } > $@
	cat $@
final-report: $(FLOW_DIR)/7_eco.report

$(FLOW_DIR)/stamps/gds.inputs: $(FLOW_DIR)/6_final.odb FORCE
	$(call FLOW_HASH,flow/stream.py $(FLOW_DIR)/6_final.def $(FLOW_DIR)/stamps/platform.inputs,)
$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/stamps/gds.inputs
	$(FLOW_LOG) $(PYTHON_EXE) flow/stream.py --def $(FLOW_DIR)/6_final.def --platform $(FLOW_DIR)/platform \
	  --top pims --out $@ 2>&1 | tee $(FLOW_DIR)/logs/6_gds.log
gds: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.gds

# ECO ON THE ROUTED DATABASE
# Clock Vt balance, slew and hold repair on extracted wires. 7_eco is the final database: the
# hand-off views, the project's checks and sign-off read it.
.PHONY: eco
$(FLOW_DIR)/stamps/eco.inputs: $(FLOW_DIR)/6_final.odb FORCE
	$(call FLOW_HASH,flow/setup.tcl flow/extract.tcl flow/eco.tcl flow/clock_vt_balance.tcl constraints/pims_func.sdc $(FLOW_DIR)/6_final.odb,corners=$(FLOW_CORNERS) hold=$(HOLD_MARGIN) vt_step=$(CLOCK_VT_STEP) adjustment=$(GRT_ADJUSTMENT) iterations=$(DRT_END_ITERATION) top=$(MAX_ROUTING_LAYER))
$(FLOW_DIR)/7_eco.odb: $(FLOW_DIR)/stamps/eco.inputs
	$(FLOW_LOG) SOURCE_DB=6_final SPEF=$(FLOW_DIR)/6_final.spef $(OPENROAD) flow/extract.tcl 2>&1 | tee $(FLOW_DIR)/logs/7_eco_extract.log
	$(FLOW_LOG) $(ROUTE_ENV) $(OPENROAD) flow/eco.tcl 2>&1 | tee $(FLOW_DIR)/logs/7_eco.log
$(FLOW_DIR)/7_eco.def $(FLOW_DIR)/7_eco.v: $(FLOW_DIR)/7_eco.odb
	@test -s $@
$(FLOW_DIR)/stamps/eco_gds.inputs: $(FLOW_DIR)/7_eco.odb FORCE
	$(call FLOW_HASH,flow/stream.py $(FLOW_DIR)/7_eco.def $(FLOW_DIR)/stamps/platform.inputs,)
$(FLOW_DIR)/7_eco.gds: $(FLOW_DIR)/stamps/eco_gds.inputs
	$(FLOW_LOG) $(PYTHON_EXE) flow/stream.py --def $(FLOW_DIR)/7_eco.def --platform $(FLOW_DIR)/platform \
	  --top pims --out $@ 2>&1 | tee $(FLOW_DIR)/logs/7_gds.log
eco: $(FLOW_DIR)/7_eco.odb $(FLOW_DIR)/7_eco.gds

# HAND-OFF VIEWS
# One session for each corner's timing view and parasitics, and one for each
# mode's constraints; the views' SDC is func without set_driving_cell.
HANDOFF_CORNERS ?= SS TT FF
HANDOFF_DIR ?= build/handoff
VIEWS_FLOW_DIR ?= $(FLOW_DIR)
VIEWS_DB ?= 7_eco

HANDOFF_OPENROAD = openroad -no_init -no_splash -threads $(THREADS) -exit

# $(1) flow folder, $(2) hand-off folder, $(3) database
define HANDOFF_RULES
$(2)/stamps/handoff.inputs: $(1)/$(3).odb $(1)/power_sources.toml FORCE
	$$(call FLOW_HASH,flow/setup.tcl flow/handoff.tcl flow/abstract.tcl flow/mode_sdc.tcl constraints/pims_func.sdc constraints/pims_shift.sdc $(1)/$(3).odb $(1)/power_sources.toml,corners=$$(HANDOFF_CORNERS))
$(2)/done: $(2)/stamps/handoff.inputs
	$$(FLOW_LOG) mkdir -p $(2) $(1)/logs
	sed -e '/^set_driving_cell /d' constraints/pims_func.sdc > $(2)/pims_views.sdc
	$$(FLOW_ENV) HANDOFF_DIR=$(2) VIEW_SDC=$$(abspath $(2))/pims_views.sdc FINAL_DB=$(3) FLOW_DIR=$(1) \
	  $$(HANDOFF_OPENROAD) flow/abstract.tcl > $(1)/logs/handoff_abstract.log 2>&1
	for corner in $$(HANDOFF_CORNERS); do \
	  $$(FLOW_ENV) CORNER=$$$$corner HANDOFF_DIR=$(2) VIEW_SDC=$$(abspath $(2))/pims_views.sdc FINAL_DB=$(3) FLOW_DIR=$(1) \
	    $$(HANDOFF_OPENROAD) flow/handoff.tcl > $(1)/logs/handoff_$$$$corner.log 2>&1 || exit 1; \
	done
	for mode in func shift; do \
	  $$(FLOW_ENV) MODE=$$$$mode HANDOFF_DIR=$(2) VIEW_SDC=$$(abspath $(2))/pims_views.sdc FINAL_DB=$(3) FLOW_DIR=$(1) \
	    $$(HANDOFF_OPENROAD) flow/mode_sdc.tcl > $(1)/logs/handoff_sdc_$$$$mode.log 2>&1 || exit 1; \
	done
	{ echo '# Generated by make handoff (mk/flow.mk) from build/flow/power_sources.toml of flow/pdn.tcl;'; \
	  echo '# views/pims_feed_points.toml is a copy made by make views.'; \
	  echo '# Feed points of the chip on the VDD and VSS pins of pims.lef: layer, x and y in um.'; \
	  grep '^sources' $(1)/power_sources.toml; } > $(2)/pims_feed_points.toml
	ls -l $(2)
	$$(MAKE) --no-print-directory views-check HANDOFF_DIR=$(2) VIEWS_FLOW_DIR=$(1) VIEWS_DB=$(3)
	touch $$@
endef

$(eval $(call HANDOFF_RULES,$(FLOW_DIR),build/handoff,7_eco))

handoff: $(FLOW_DIR)/7_eco.gds build/handoff/done

.PHONY: views views-check views-check-selftest

# Committed copies of the views that integration places
VIEW_FILES = pims.lef pims_feed_points.toml $(foreach corner,$(HANDOFF_CORNERS),pims_$(corner).lib)
views: $(HANDOFF_DIR)/done
	mkdir -p views
	cp $(addprefix $(HANDOFF_DIR)/,$(VIEW_FILES)) views/

# RECEIPT CHECK OF THE VIEWS
# Ports of the LEF, Liberty and netlist, the outline and pin sides, the feed
# points on the grid and the supply pins, each corner's Liberty view timed
# against the flat netlist with that corner's SPEF, and each mode's SDC against
# the constraints that sign-off reads for that mode.
VIEWS_CHECK = $(PYTHON_EXE) scripts/check_views.py --handoff $(HANDOFF_DIR) --flow-dir $(VIEWS_FLOW_DIR) \
  --def $(VIEWS_FLOW_DIR)/$(VIEWS_DB).def --odb $(VIEWS_FLOW_DIR)/$(VIEWS_DB).odb --signoff signoff/pims.toml \
  --corners $(HANDOFF_CORNERS)
VIEWS_SELFTEST = $(HANDOFF_DIR)/selftest

views-check:
	$(FLOW_LOG) $(VIEWS_CHECK) 2>&1 | tee $(VIEWS_FLOW_DIR)/logs/views_check.log

# Every damaged copy must fail on the check it names, with the other views intact.
VIEWS_DAMAGE = lef_side.lef:sides:--lef lef_size.lef:outline:--lef lef_supply.lef:feed:--lef \
  netlist_port.v:ports:--netlist feed_off_grid.toml:feed:--feed-points \
  $(foreach corner,$(HANDOFF_CORNERS),lib_port_$(corner).lib:ports:--lib lib_arc_$(corner).lib:timing_$(corner):--lib) \
  sdc_case_func.sdc:sdc_func:--sdc sdc_exception_shift.sdc:sdc_shift:--sdc sdc_command_shift.sdc:sdc_shift:--sdc

views-check-selftest:
	$(FLOW_LOG) $(PYTHON_EXE) scripts/damage_views.py --handoff $(HANDOFF_DIR) --out $(VIEWS_SELFTEST) \
	  --corners $(HANDOFF_CORNERS)
	@failed=""; \
	for entry in $(VIEWS_DAMAGE); do \
	  IFS=: read file check option <<< "$$entry"; \
	  name=$${file%.*}; corner=$${name##*_}; \
	  value=$(VIEWS_SELFTEST)/$$file; [ $$option = --lib -o $$option = --sdc ] && value=$$corner=$$value; \
	  corners="$(HANDOFF_CORNERS)"; [ $${check#timing_} != $$check ] && corners=$$corner; \
	  if $(VIEWS_CHECK) --checks $${check%_*} --corners $$corners --work $(VIEWS_SELFTEST)/work_$$name \
	    $$option $$value > $(VIEWS_SELFTEST)/$$name.log 2>&1; then result="passed"; \
	  elif grep -q "^VIEWS CHECK $$check FAIL" $(VIEWS_SELFTEST)/$$name.log; then result="rejected"; \
	  else result="failed without a $$check verdict"; fi; \
	  printf '%-20s %-10s %s\n' $$name $$check "$$result"; \
	  grep -h -A1 "^VIEWS CHECK $$check FAIL" $(VIEWS_SELFTEST)/$$name.log | grep -v '^VIEWS CHECK FAIL' | cut -c1-160; \
	  [ "$$result" = rejected ] || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "VIEWS CHECK SELFTEST FAIL:$$failed"; exit 1; fi
	@echo "VIEWS CHECK SELFTEST PASS: every damaged view was rejected"

# Routed picture
picture: $(FLOW_DIR)/7_eco.gds
	$(PYTHON_EXE) flow/routed_picture.py --gds $(FLOW_DIR)/7_eco.gds --out runs/pims_routed.png

# Floorplan picture for the README
.PHONY: floorplan-picture
floorplan-picture: $(FLOW_DIR)/7_eco.def
	$(PYTHON_EXE) flow/floorplan_picture.py --def $(FLOW_DIR)/7_eco.def --platform $(FLOW_DIR)/platform \
	  --sources $(FLOW_DIR)/power_sources.toml --out runs/pims_floorplan.png
