# Floorplan through routing and GDS of both levels, the partition's views,
# the layout pictures and the floorplan check. Each stage writes one database
# and one DEF, so a run restarts from the stage whose script or input changed.

PORT_BUILD ?= build/port_correlator
TOP_BUILD ?= build/burst_correlator
PORT_NETLIST ?= $(PORT_BUILD)/synth.v
TOP_NETLIST ?= $(TOP_BUILD)/synth.v
PORT_SDC ?= constraints/port_correlator/func.sdc
PORT_PRE_TREE_SDC ?=
TOP_SDC ?= constraints/burst_correlator/func.sdc
PORT_VIEWS := $(PORT_BUILD)/views
LAYOUT_COMMON := $(filter-out flow/common/picture.tcl flow/common/spares.tcl,$(wildcard flow/common/*.tcl))

# The 1.25 GHz partition takes its pins from the 1.0625 GHz floorplan.
PORT_PIN_DEF = $(if $(GRADE),build/port_correlator/1_floorplan.def)
PORT_ENV = LAYOUT_BUILD=$(PORT_BUILD) LAYOUT_NETLIST=$(PORT_NETLIST) LAYOUT_SDC=$(PORT_SDC) LAYOUT_PIN_DEF=$(PORT_PIN_DEF) \
  LAYOUT_PRE_TREE_SDC=$(PORT_PRE_TREE_SDC)
TOP_ENV = LAYOUT_BUILD=$(TOP_BUILD) LAYOUT_NETLIST=$(TOP_NETLIST) LAYOUT_SDC=$(TOP_SDC) \
  PARTITION_VIEWS=$(PORT_VIEWS)

# $(1) level, $(2) build folder, $(3) environment, $(4) stage, $(5) script,
# $(6) what the stage reads. Every stage also reads the common scripts and
# the router's hooks.
define layout_stage
$(2)/$(4).odb $(2)/$(4).def &: flow/$(1)/$(5).tcl $(6) $(LAYOUT_COMMON) $(wildcard $(LAYOUT_HOOKS)/*.tcl)
	@mkdir -p $(2)/logs
	$(3) $(PNR_RUN) flow/$(1)/$(5).tcl > $(2)/logs/$(4).log 2>&1 \
	  || { tail -20 $(2)/logs/$(4).log; exit 1; }
endef

# Partition stages
$(eval $(call layout_stage,port_correlator,$(PORT_BUILD),$(PORT_ENV),1_floorplan,floorplan,$(PORT_NETLIST) $(PORT_SDC) $(PORT_PRE_TREE_SDC) constraints/port_correlator/common.sdc $(PORT_PIN_DEF)))
$(eval $(call layout_stage,port_correlator,$(PORT_BUILD),$(PORT_ENV),2_grid,grid,$(PORT_BUILD)/1_floorplan.odb))
$(eval $(call layout_stage,port_correlator,$(PORT_BUILD),$(PORT_ENV),3_taps,taps,$(PORT_BUILD)/2_grid.odb))
$(eval $(call layout_stage,port_correlator,$(PORT_BUILD),$(PORT_ENV),4_scan_swap,scan_swap,$(PORT_BUILD)/3_taps.odb))
$(eval $(call layout_stage,port_correlator,$(PORT_BUILD),$(PORT_ENV),5_global_place,global_place,$(PORT_BUILD)/4_scan_swap.odb))
$(eval $(call layout_stage,port_correlator,$(PORT_BUILD),$(PORT_ENV),6_scan_stitch,scan_stitch,$(PORT_BUILD)/5_global_place.odb))
$(eval $(call layout_stage,port_correlator,$(PORT_BUILD),$(PORT_ENV),7_detail_place,detail_place,$(PORT_BUILD)/6_scan_stitch.odb flow/common/spares.tcl))

$(PORT_BUILD)/reports/placed_timing.rpt: flow/port_correlator/timing.tcl $(PORT_BUILD)/7_detail_place.odb $(LAYOUT_COMMON)
	$(PORT_ENV) $(PNR_RUN) $< > $(PORT_BUILD)/logs/timing.log 2>&1 \
	  || { tail -20 $(PORT_BUILD)/logs/timing.log; exit 1; }
	cat $(PORT_BUILD)/reports/placed_timing_units.rpt

# Partition clock tree, routing and fill
$(eval $(call layout_stage,port_correlator,$(PORT_BUILD),$(PORT_ENV),8_clock_tree,clock_tree,$(PORT_BUILD)/7_detail_place.odb))
$(eval $(call layout_stage,port_correlator,$(PORT_BUILD),$(PORT_ENV),9_global_route,global_route,$(PORT_BUILD)/8_clock_tree.odb))
$(eval $(call layout_stage,port_correlator,$(PORT_BUILD),$(PORT_ENV),10_detail_route,detail_route,$(PORT_BUILD)/9_global_route.odb))
$(eval $(call layout_stage,port_correlator,$(PORT_BUILD),$(PORT_ENV),11_finish,finish,$(PORT_BUILD)/10_detail_route.odb))

# GDS: the kit's cell layouts merged into the routed DEF. The kit's memories
# have no layout and stay black boxes.
ASAP7 = $(FLOW_HOME)/platforms/asap7
KIT_LEFS = $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(ASAP7)/lef/fakeram_256x64.lef $(ASAP7)/lef/fakeregfile_128x64.lef
KIT_GDS = $(foreach vt,R L SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
MERGE_GDS = $(PYTHON_EXE) flow/common/merge_gds.py --tech $(ASAP7)/KLayout/asap7.lyt \
  $(addprefix --lef ,$(KIT_LEFS)) $(addprefix --gds ,$(KIT_GDS)) --allow-empty 'fake.*'

$(PORT_VIEWS)/port_correlator.gds: $(PORT_BUILD)/11_finish.def flow/common/merge_gds.py
	@mkdir -p $(PORT_VIEWS)
	$(MERGE_GDS) --def $< --out $@ > $(PORT_BUILD)/logs/gds.log 2>&1 \
	  || { tail -20 $(PORT_BUILD)/logs/gds.log; exit 1; }

# Extracted parasitics and netlist of the routed partition
$(PORT_VIEWS)/port_correlator.spef $(PORT_VIEWS)/port_correlator.v &: flow/port_correlator/parasitics.tcl \
  $(PORT_BUILD)/11_finish.odb $(LAYOUT_COMMON)
	@mkdir -p $(PORT_VIEWS)
	$(PORT_ENV) $(PNR_RUN) $< > $(PORT_BUILD)/logs/parasitics.log 2>&1 \
	  || { tail -20 $(PORT_BUILD)/logs/parasitics.log; exit 1; }

# One timing view per session: several corners in one session give every
# view the slow corner's clock-to-output. The views come from the routed
# partition, with its tree and extracted wires, once it exists, and from
# the placed one before that.
PORT_ABSTRACT_STAGE ?= $(if $(wildcard $(PORT_BUILD)/11_finish.odb),11_finish,7_detail_place)
PORT_ABSTRACT_SPEF = $(if $(filter 11_finish,$(PORT_ABSTRACT_STAGE)),$(PORT_VIEWS)/port_correlator.spef)
$(PORT_VIEWS)/port_correlator_%.lib: flow/port_correlator/abstract.tcl $(PORT_BUILD)/$(PORT_ABSTRACT_STAGE).odb \
  $(PORT_ABSTRACT_SPEF) $(LAYOUT_COMMON)
	@mkdir -p $(PORT_VIEWS)
	$(PORT_ENV) ABSTRACT_CORNER=$(call upper,$*) ABSTRACT_STAGE=$(PORT_ABSTRACT_STAGE) \
	  ABSTRACT_SPEF=$(PORT_ABSTRACT_SPEF) $(PNR_RUN) $< \
	  > $(PORT_BUILD)/logs/abstract_$*.log 2>&1 || { tail -20 $(PORT_BUILD)/logs/abstract_$*.log; exit 1; }
$(PORT_VIEWS)/port_correlator.lef: $(PORT_VIEWS)/port_correlator_ss.lib
$(PORT_VIEWS)/port_correlator_%.clock: $(PORT_VIEWS)/port_correlator_%.lib
	@test -s $@ || { echo "$@ is written only from the routed partition"; exit 1; }
upper = $(subst s,S,$(subst t,T,$(subst f,F,$(1))))

# Top stages
TOP_PARTITION = $(PORT_VIEWS)/port_correlator.lef $(PORT_VIEWS)/port_correlator_ss.lib
$(eval $(call layout_stage,burst_correlator,$(TOP_BUILD),$(TOP_ENV),1_floorplan,floorplan,$(TOP_NETLIST) $(TOP_PARTITION) $(TOP_SDC) constraints/burst_correlator/common.sdc))
$(eval $(call layout_stage,burst_correlator,$(TOP_BUILD),$(TOP_ENV),2_grid,grid,$(TOP_BUILD)/1_floorplan.odb))
$(eval $(call layout_stage,burst_correlator,$(TOP_BUILD),$(TOP_ENV),3_taps,taps,$(TOP_BUILD)/2_grid.odb))
$(eval $(call layout_stage,burst_correlator,$(TOP_BUILD),$(TOP_ENV),4_scan_swap,scan_swap,$(TOP_BUILD)/3_taps.odb))
$(eval $(call layout_stage,burst_correlator,$(TOP_BUILD),$(TOP_ENV),5_global_place,global_place,$(TOP_BUILD)/4_scan_swap.odb))
$(eval $(call layout_stage,burst_correlator,$(TOP_BUILD),$(TOP_ENV),6_scan_stitch,scan_stitch,$(TOP_BUILD)/5_global_place.odb))
$(eval $(call layout_stage,burst_correlator,$(TOP_BUILD),$(TOP_ENV),7_detail_place,detail_place,$(TOP_BUILD)/6_scan_stitch.odb flow/common/spares.tcl))

# Top clock trees, routing and fill
$(eval $(call layout_stage,burst_correlator,$(TOP_BUILD),$(TOP_ENV),8_clock_tree,clock_tree,$(TOP_BUILD)/7_detail_place.odb \
  $(TOP_PARTITION) $(PORT_VIEWS)/port_correlator_ff.lib $(PORT_VIEWS)/port_correlator_ss.clock $(PORT_VIEWS)/port_correlator_ff.clock))
$(eval $(call layout_stage,burst_correlator,$(TOP_BUILD),$(TOP_ENV),9_global_route,global_route,$(TOP_BUILD)/8_clock_tree.odb))
$(eval $(call layout_stage,burst_correlator,$(TOP_BUILD),$(TOP_ENV),10_detail_route,detail_route,$(TOP_BUILD)/9_global_route.odb))
$(eval $(call layout_stage,burst_correlator,$(TOP_BUILD),$(TOP_ENV),11_finish,finish,$(TOP_BUILD)/10_detail_route.odb))

# The top's GDS takes the partition's own GDS for its eight copies.
$(TOP_BUILD)/burst_correlator.gds: $(TOP_BUILD)/11_finish.def $(PORT_VIEWS)/port_correlator.gds \
  $(PORT_VIEWS)/port_correlator.lef flow/common/merge_gds.py
	$(MERGE_GDS) --lef $(PORT_VIEWS)/port_correlator.lef --gds $(PORT_VIEWS)/port_correlator.gds --def $< --out $@ \
	  > $(TOP_BUILD)/logs/gds.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/gds.log; exit 1; }

$(TOP_BUILD)/reports/placed_timing.rpt: flow/burst_correlator/timing.tcl $(TOP_BUILD)/7_detail_place.odb $(LAYOUT_COMMON)
	$(TOP_ENV) $(PNR_RUN) $< > $(TOP_BUILD)/logs/timing.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/timing.log; exit 1; }
	cat $(TOP_BUILD)/reports/placed_timing_units.rpt

# Pictures, committed under runs/, with the grade in the name of the
# 1.25 GHz grade's
# The partition is drawn at about 12 pixels a micron, where the memories,
# the pass-through fence and the spare groups can be read.
PICTURE = QT_QPA_PLATFORM=offscreen $(OPENROAD) -threads $(THREADS) -gui -exit flow/common/picture.tcl
PORT_PICTURE_WIDTH = 1100

runs/port_correlator$(GRADE_SUFFIX)_placed.png: $(PORT_BUILD)/7_detail_place.def flow/common/picture.tcl
	@mkdir -p runs
	PICTURE_DEF=$< PICTURE_PNG=$(CURDIR)/$@ PICTURE_WIDTH=$(PORT_PICTURE_WIDTH) $(PICTURE) > $(PORT_BUILD)/logs/picture.log 2>&1 \
	  || { tail -20 $(PORT_BUILD)/logs/picture.log; exit 1; }
	grep '^picture: ' $(PORT_BUILD)/logs/picture.log
	test -s $@

runs/burst_correlator$(GRADE_SUFFIX)_placed.png: $(TOP_BUILD)/7_detail_place.def $(PORT_VIEWS)/port_correlator.lef flow/common/picture.tcl
	@mkdir -p runs
	PICTURE_DEF=$< PICTURE_LEFS=$(PORT_VIEWS)/port_correlator.lef PICTURE_PNG=$(CURDIR)/$@ PICTURE_WIDTH=1200 PICTURE_DENSITY=1 \
	  $(PICTURE) > $(TOP_BUILD)/logs/picture.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/picture.log; exit 1; }
	grep '^picture: ' $(TOP_BUILD)/logs/picture.log
	test -s $@

runs/port_correlator$(GRADE_SUFFIX)_routed.png: $(PORT_BUILD)/11_finish.def flow/common/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$(CURDIR)/$@ PICTURE_WIDTH=$(PORT_PICTURE_WIDTH) PICTURE_ROUTED=1 $(PICTURE) \
	  > $(PORT_BUILD)/logs/picture_routed.log 2>&1 || { tail -20 $(PORT_BUILD)/logs/picture_routed.log; exit 1; }
	grep '^picture: ' $(PORT_BUILD)/logs/picture_routed.log
	test -s $@

runs/burst_correlator$(GRADE_SUFFIX)_routed.png: $(TOP_BUILD)/11_finish.def $(PORT_VIEWS)/port_correlator.lef flow/common/picture.tcl
	PICTURE_DEF=$< PICTURE_LEFS=$(PORT_VIEWS)/port_correlator.lef PICTURE_PNG=$(CURDIR)/$@ PICTURE_WIDTH=1600 PICTURE_ROUTED=1 \
	  $(PICTURE) > $(TOP_BUILD)/logs/picture_routed.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/picture_routed.log; exit 1; }
	grep '^picture: ' $(TOP_BUILD)/logs/picture_routed.log
	test -s $@

# Floorplan check of the placed levels, and once on a planted fault: the
# state banks turned to face east must fail it.
CHECK = $(OPENROAD) -exit scripts/check_floorplan.tcl

check-floorplan-port: $(PORT_BUILD)/7_detail_place.def scripts/check_floorplan.tcl
	CHECK_LEVEL=port_correlator CHECK_DEF=$< $(CHECK) > $(PORT_BUILD)/logs/check_floorplan.log 2>&1; \
	  status=$$?; grep -E '^(pass|FAIL|floorplan check)' $(PORT_BUILD)/logs/check_floorplan.log; exit $$status

check-floorplan-top: $(TOP_BUILD)/7_detail_place.def $(PORT_VIEWS)/port_correlator.lef scripts/check_floorplan.tcl
	CHECK_LEVEL=burst_correlator CHECK_DEF=$< CHECK_LEFS=$(PORT_VIEWS)/port_correlator.lef $(CHECK) \
	  > $(TOP_BUILD)/logs/check_floorplan.log 2>&1; \
	  status=$$?; grep -E '^(pass|FAIL|floorplan check)' $(TOP_BUILD)/logs/check_floorplan.log; exit $$status

check-floorplan-fault: $(PORT_BUILD)/7_detail_place.def scripts/check_floorplan.tcl
	@mkdir -p $(PORT_BUILD)/fault
	sed -E '/alloc_state.*fakeregfile_128x64/ s/\) N /) FN /' $< > $(PORT_BUILD)/fault/turned_state_banks.def
	grep -q 'alloc_state.*fakeregfile_128x64.*) FN ' $(PORT_BUILD)/fault/turned_state_banks.def
	if CHECK_LEVEL=port_correlator CHECK_DEF=$(PORT_BUILD)/fault/turned_state_banks.def $(CHECK) \
	  > $(PORT_BUILD)/fault/check_floorplan.log 2>&1; then \
	  echo "floorplan check passed a layout with turned state banks"; exit 1; fi
	grep -E '^FAIL: macro .*alloc_state' $(PORT_BUILD)/fault/check_floorplan.log

# A second planted fault: ten spare groups of the partition (g10 to g19)
# renamed, so that they no longer count as spares, must fail the reach of
# the remaining groups.
check-spares-fault: $(PORT_BUILD)/7_detail_place.def scripts/check_floorplan.tcl
	@mkdir -p $(PORT_BUILD)/fault
	sed -E 's/spare_g1([0-9])_/removed_g1\1_/g' $< > $(PORT_BUILD)/fault/fewer_spares.def
	test "$$(grep -c 'removed_g1[0-9]_' $(PORT_BUILD)/fault/fewer_spares.def)" -gt 100
	if CHECK_LEVEL=port_correlator CHECK_DEF=$(PORT_BUILD)/fault/fewer_spares.def $(CHECK) \
	  > $(PORT_BUILD)/fault/check_spares.log 2>&1; then \
	  echo "floorplan check passed a layout with ten spare groups fewer"; exit 1; fi
	grep -E '^FAIL: .* has no spare group within 15.0 um' $(PORT_BUILD)/fault/check_spares.log

check-floorplan: check-floorplan-port check-floorplan-top

# Targets
.PHONY: place-port place-port-gpl abstract-port place-top picture-port picture-top \
  check-floorplan check-floorplan-port check-floorplan-top check-floorplan-fault check-spares-fault \
  cts-port route-port gds-port views-port cts-top route-top gds-top picture-routed
place-port-gpl: $(PORT_BUILD)/6_scan_stitch.odb
place-port: $(PORT_BUILD)/reports/placed_timing.rpt
abstract-port: $(PORT_VIEWS)/port_correlator_ss.lib $(PORT_VIEWS)/port_correlator_tt.lib \
  $(PORT_VIEWS)/port_correlator_ff.lib
cts-top: $(TOP_BUILD)/8_clock_tree.odb
route-top: $(TOP_BUILD)/11_finish.odb
gds-top: $(TOP_BUILD)/burst_correlator.gds
cts-port: $(PORT_BUILD)/8_clock_tree.odb
route-port: $(PORT_BUILD)/11_finish.odb
gds-port: $(PORT_VIEWS)/port_correlator.gds
views-port: $(PORT_VIEWS)/port_correlator.gds $(PORT_VIEWS)/port_correlator.spef $(PORT_VIEWS)/port_correlator.v
	$(MAKE) abstract-port PORT_ABSTRACT_STAGE=11_finish
place-top: $(TOP_BUILD)/reports/placed_timing.rpt
picture-port: runs/port_correlator$(GRADE_SUFFIX)_placed.png
picture-top: runs/burst_correlator$(GRADE_SUFFIX)_placed.png
picture-routed: runs/port_correlator$(GRADE_SUFFIX)_routed.png runs/burst_correlator$(GRADE_SUFFIX)_routed.png

# For CI and the checks in the main Makefile: the partition through global
# placement and stitching, its floorplan check with the planted fault, and
# its placed DEF for the early sign-off run.
CI_LAYOUT = place-port-gpl check-floorplan-port check-floorplan-fault check-spares-fault
EARLY_port_correlator = $(PORT_BUILD)/6_scan_stitch.def
EQUIV_NETLIST_port_correlator = $(PORT_BUILD)/6_scan_stitch.v
EQUIV_STITCHED_port_correlator = 1
$(PORT_BUILD)/6_scan_stitch.v: $(PORT_BUILD)/6_scan_stitch.odb

# For make signoff: both levels to GDS, the partition's views from its
# routed layout
SIGNOFF_PORT_LAYOUT = place-port views-port
SIGNOFF_TOP_LAYOUT = place-top gds-top

# Bump feed points of the top's drop analysis: generated into the sign-off
# configuration, and checked to lie on their nets' M9 straps in the layout.
# The fault swaps the rails and must fail.
BUMP_SOURCES = signoff/burst_correlator.bumps.toml
.PHONY: bump-sources check-bumps check-bumps-fault
bump-sources: $(TOP_BUILD)/2_grid.def scripts/bump_sources.py
	python3 scripts/bump_sources.py --out $(BUMP_SOURCES) --def $<

check-bumps: $(TOP_BUILD)/11_finish.def scripts/bump_sources.py
	@mkdir -p $(CHECKS_BUILD)
	python3 scripts/bump_sources.py --out $(CHECKS_BUILD)/bumps.toml --def $<
	cmp $(CHECKS_BUILD)/bumps.toml $(BUMP_SOURCES) || { echo "$(BUMP_SOURCES) is not what the generator writes"; exit 1; }

check-bumps-fault: $(TOP_BUILD)/2_grid.def scripts/bump_sources.py
	@mkdir -p $(CHECKS_BUILD)
	if python3 scripts/bump_sources.py --out $(CHECKS_BUILD)/bumps_swapped.toml --def $< --swap; then \
	  echo "the bump check passed with the rails swapped"; exit 1; fi
