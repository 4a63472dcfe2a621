# Hand-off views of both levels, the ECO partition, the metal-only
# partition and both levels of the 1.25 GHz grade into one folder, with a
# manifest, and the checks that the ECO kept the partition's abstract and
# the metal-only change its base layers. Included after the ECO's make
# includes, whose file names it takes.

HANDOFF = build/handoff
HANDOFF_ECO ?= 1
HANDOFF_METAL ?= 1
HANDOFF_1250 ?= 1
HANDOFF_AS_BUILT ?= 0
PYTHON ?= python3
HANDOFF_CORNERS = ss tt ff
comma := ,
tab := $(shell printf '\t')
define newline


endef

# The ECO partition as its make include writes it
ECO_BUILD ?= build/eco
ECO_VIEWS ?= $(ECO_BUILD)/views
ECO_ODB ?= $(ECO_BUILD)/port_correlator_eco.odb
ECO_DEF ?= $(ECO_BUILD)/port_correlator_eco.def
ECO_NETLIST ?= $(ECO_BUILD)/port_correlator_eco.v
ECO_GDS ?= $(ECO_VIEWS)/port_correlator.gds
ECO_LEF ?= $(ECO_VIEWS)/port_correlator.lef
ECO_LIBERTY ?= $(ECO_VIEWS)/port_correlator_%.lib
ECO_CLOCK ?= $(ECO_VIEWS)/port_correlator_%.clock
ECO_TOP_GDS ?= $(ECO_BUILD)/burst_correlator_eco.gds
ECO_MAKE ?= the ECO's make include (eco/eco.mk)

# The metal-only partition as its make include writes it
METAL_BUILD ?= build/metal
METAL_VIEWS ?= $(METAL_BUILD)/views
METAL_ODB ?= $(METAL_BUILD)/port_correlator_metal.odb
METAL_DEF ?= $(METAL_BUILD)/port_correlator_metal.def
METAL_NETLIST ?= $(METAL_BUILD)/port_correlator_metal.v
METAL_GDS ?= $(METAL_VIEWS)/port_correlator.gds
METAL_LEF ?= $(METAL_VIEWS)/port_correlator.lef
METAL_LIBERTY ?= $(METAL_VIEWS)/port_correlator_%.lib
METAL_CLOCK ?= $(METAL_VIEWS)/port_correlator_%.clock
METAL_TOP_GDS ?= $(METAL_BUILD)/burst_correlator_metal.gds
METAL_MAKE ?= the metal-only change's make include (eco/metal.mk)
METAL_LAYERS = build/checks/metal_layers

# The hand-off names the folders of both grades itself. With GRADE given,
# the 1.0625 GHz grade's rules would copy the other grade's files.
ifneq ($(GRADE),)
ifneq ($(filter handoff handoff-manifest handoff-sources $(HANDOFF)/%,$(MAKECMDGOALS)),)
$(error make handoff takes both speed grades from their own folders, so it runs without GRADE)
endif
endif

# Each file copied into the hand-off is a prerequisite of its copy, so make
# builds it first. With HANDOFF_AS_BUILT=1 the files are taken as they
# stand, copied again only when they changed, and the manifest says which
# of them make would have rebuilt.
HANDOFF_FILES :=
HANDOFF_SOURCES :=
HANDOFF_MADE_FROM :=
HANDOFF_FOLDERS :=

# $(1) file in the hand-off, $(2) file that it copies, $(3) origin, $(4)
# arguments with which make builds $(2), if any
handoff_copy = $(eval $(call handoff_copy_rule,$(strip $(1)),$(strip $(2)),$(strip $(3)),$(strip $(4))))
define handoff_copy_rule
HANDOFF_FILES += $(1)
HANDOFF_SOURCES += $(2)
handoff_source.$(1) := $(2)
handoff_origin.$(1) := $(3)
handoff_make.$(2) := $(4)
$(1): $(if $(filter 1,$(HANDOFF_AS_BUILT)),handoff-sources,$(2))
	@mkdir -p $$(@D)
	@test -e $(2) || { echo "hand-off: $(2) is missing, and $(1) is copied from it"; exit 1; }
	@if [ ! -e $$@ ] || [ $(2) -nt $$@ ] || [ $$@ -nt $(2) ]; then echo "copy $(2)"; cp -p $(2) $$@; fi
endef

# $(1) file that the hand-off writes itself, $(2) origin
handoff_product = $(eval $(call handoff_product_rule,$(strip $(1)),$(strip $(2))))
define handoff_product_rule
HANDOFF_FILES += $(1)
handoff_source.$(1) := -
handoff_origin.$(1) := $(2)
endef

.PHONY: handoff-sources
handoff-sources:
	@missing=0; for source in $(sort $(HANDOFF_SOURCES) $(HANDOFF_MADE_FROM)); do \
	  test -e $$source || { echo "hand-off: $$source is missing"; missing=1; }; \
	done; exit $$missing

# Frozen partition
PORT_HANDOFF = $(HANDOFF)/port_correlator
$(call handoff_copy,$(PORT_HANDOFF)/port_correlator.gds,$(PORT_VIEWS)/port_correlator.gds,\
  make gds-port: flow/common/merge_gds.py on $(PORT_BUILD)/11_finish.def)
$(call handoff_copy,$(PORT_HANDOFF)/port_correlator.lef,$(PORT_VIEWS)/port_correlator.lef,\
  make abstract-port: flow/port_correlator/abstract.tcl on $(PORT_BUILD)/11_finish.odb)
$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_copy,$(PORT_HANDOFF)/port_correlator_$(corner).lib,\
  $(PORT_VIEWS)/port_correlator_$(corner).lib,\
  make abstract-port: flow/port_correlator/abstract.tcl on $(PORT_BUILD)/11_finish.odb with the router's SPEF$(comma) func mode))
$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_copy,$(PORT_HANDOFF)/port_correlator_$(corner).clock,\
  $(PORT_VIEWS)/port_correlator_$(corner).clock,\
  make abstract-port: the registers' mean clock arrival behind clk from flow/port_correlator/abstract.tcl))
$(call handoff_copy,$(PORT_HANDOFF)/port_correlator.v,$(PORT_VIEWS)/port_correlator.v,\
  make views-port: flow/port_correlator/parasitics.tcl on $(PORT_BUILD)/11_finish.odb)
$(call handoff_copy,$(PORT_HANDOFF)/port_correlator.odb,$(PORT_BUILD)/11_finish.odb,\
  make route-port: flow/port_correlator/finish.tcl$(comma) in the router's own database format)
$(call handoff_copy,$(PORT_HANDOFF)/port_correlator.def,$(PORT_BUILD)/11_finish.def,\
  make route-port: flow/port_correlator/finish.tcl)
$(foreach sdc,common func shift,$(call handoff_copy,$(PORT_HANDOFF)/$(sdc).sdc,\
  constraints/port_correlator/$(sdc).sdc,committed constraints))

# Top level
# The final netlist is written with the routed database.
TOP_HANDOFF = $(HANDOFF)/burst_correlator
$(TOP_BUILD)/11_finish.v: $(TOP_BUILD)/11_finish.odb
$(call handoff_copy,$(TOP_HANDOFF)/burst_correlator.gds,$(TOP_BUILD)/burst_correlator.gds,\
  make gds-top: flow/common/merge_gds.py on $(TOP_BUILD)/11_finish.def with the frozen partition's GDS)
$(call handoff_copy,$(TOP_HANDOFF)/burst_correlator.v,$(TOP_BUILD)/11_finish.v,\
  make route-top: flow/burst_correlator/finish.tcl)
$(call handoff_copy,$(TOP_HANDOFF)/burst_correlator.odb,$(TOP_BUILD)/11_finish.odb,\
  make route-top: flow/burst_correlator/finish.tcl$(comma) in the router's own database format)
$(call handoff_copy,$(TOP_HANDOFF)/burst_correlator.def,$(TOP_BUILD)/11_finish.def,\
  make route-top: flow/burst_correlator/finish.tcl)
$(foreach sdc,common func shift,$(call handoff_copy,$(TOP_HANDOFF)/$(sdc).sdc,\
  constraints/burst_correlator/$(sdc).sdc,committed constraints))

# ECO partition, and the top's GDS with it
ECO_HANDOFF = $(HANDOFF)/port_correlator_eco
ECO_TOP_HANDOFF = $(HANDOFF)/burst_correlator_eco
ifeq ($(HANDOFF_ECO),1)
$(call handoff_copy,$(ECO_HANDOFF)/port_correlator.gds,$(ECO_GDS),$(ECO_MAKE))
$(call handoff_copy,$(ECO_HANDOFF)/port_correlator.lef,$(ECO_LEF),$(ECO_MAKE))
$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_copy,$(ECO_HANDOFF)/port_correlator_$(corner).lib,\
  $(subst %,$(corner),$(ECO_LIBERTY)),$(ECO_MAKE)))
$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_copy,$(ECO_HANDOFF)/port_correlator_$(corner).clock,\
  $(subst %,$(corner),$(ECO_CLOCK)),$(ECO_MAKE)))
$(call handoff_copy,$(ECO_HANDOFF)/port_correlator.v,$(ECO_NETLIST),$(ECO_MAKE))
$(call handoff_copy,$(ECO_HANDOFF)/port_correlator.odb,$(ECO_ODB),$(ECO_MAKE)$(comma) in the router's own database format)
$(call handoff_copy,$(ECO_HANDOFF)/port_correlator.def,$(ECO_DEF),$(ECO_MAKE))
$(foreach sdc,common func shift,$(call handoff_copy,$(ECO_HANDOFF)/$(sdc).sdc,\
  constraints/port_correlator/$(sdc).sdc,committed constraints$(comma) which the ECO keeps))
$(call handoff_copy,$(ECO_TOP_HANDOFF)/burst_correlator.gds,$(ECO_TOP_GDS),\
  $(ECO_MAKE)$(comma) make eco-gds-top: the top's routed DEF with the ECO partition's GDS in every copy)
endif

# Metal-only partition, the top's GDS with it, and the layers that differ
# from the ECO partition
METAL_HANDOFF = $(HANDOFF)/port_correlator_metal
METAL_TOP_HANDOFF = $(HANDOFF)/burst_correlator_metal
LAYERS_HANDOFF = $(HANDOFF)/metal_layers
ifeq ($(HANDOFF_METAL),1)
$(call handoff_copy,$(METAL_HANDOFF)/port_correlator.gds,$(METAL_GDS),$(METAL_MAKE))
$(call handoff_copy,$(METAL_HANDOFF)/port_correlator.lef,$(METAL_LEF),$(METAL_MAKE))
$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_copy,$(METAL_HANDOFF)/port_correlator_$(corner).lib,\
  $(subst %,$(corner),$(METAL_LIBERTY)),$(METAL_MAKE)))
$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_copy,$(METAL_HANDOFF)/port_correlator_$(corner).clock,\
  $(subst %,$(corner),$(METAL_CLOCK)),$(METAL_MAKE)))
$(call handoff_copy,$(METAL_HANDOFF)/port_correlator.v,$(METAL_NETLIST),$(METAL_MAKE))
$(call handoff_copy,$(METAL_HANDOFF)/port_correlator.odb,$(METAL_ODB),$(METAL_MAKE)$(comma) in the router's own database format)
$(call handoff_copy,$(METAL_HANDOFF)/port_correlator.def,$(METAL_DEF),$(METAL_MAKE))
$(foreach sdc,common func shift,$(call handoff_copy,$(METAL_HANDOFF)/$(sdc).sdc,\
  constraints/port_correlator/$(sdc).sdc,committed constraints$(comma) which the metal-only change keeps))
$(call handoff_copy,$(METAL_TOP_HANDOFF)/burst_correlator.gds,$(METAL_TOP_GDS),\
  $(METAL_MAKE)$(comma) the top's routed DEF with the metal-only partition's GDS in every copy)
$(call handoff_copy,$(LAYERS_HANDOFF)/layers.txt,$(METAL_LAYERS)/layers.txt,\
  make check-metal-layers: scripts/compare_gds_layers.py on the ECO and metal-only partitions' GDS$(comma) the layers that differ)
$(call handoff_copy,$(LAYERS_HANDOFF)/compare.log,$(METAL_LAYERS)/compare.log,\
  make check-metal-layers: scripts/compare_gds_layers.py$(comma) every layer with its XOR)
endif

# 1.25 GHz grade
# Both levels as make ... GRADE=1250 builds them, in folders of their own.
# The routed databases stay in the build: the SPEF is extracted from the
# routed DEF where it stands, and the manifest compares that DEF with the
# one that the grade's sign-off judged.
GRADE_1250_MAKE = GRADE=1250
GRADE_1250_PORT_BUILD = build/port_correlator_1250
GRADE_1250_TOP_BUILD = build/burst_correlator_1250
GRADE_1250_VIEWS = $(GRADE_1250_PORT_BUILD)/views
GRADE_1250_PORT_DEF = $(GRADE_1250_PORT_BUILD)/11_finish.def
GRADE_1250_TOP_DEF = $(GRADE_1250_TOP_BUILD)/11_finish.def
PORT_1250_HANDOFF = $(HANDOFF)/port_correlator_1250
TOP_1250_HANDOFF = $(HANDOFF)/burst_correlator_1250
ifeq ($(HANDOFF_1250),1)
$(call handoff_copy,$(PORT_1250_HANDOFF)/port_correlator.gds,$(GRADE_1250_VIEWS)/port_correlator.gds,\
  make gds-port $(GRADE_1250_MAKE): flow/common/merge_gds.py on $(GRADE_1250_PORT_DEF),$(GRADE_1250_MAKE))
$(call handoff_copy,$(PORT_1250_HANDOFF)/port_correlator.lef,$(GRADE_1250_VIEWS)/port_correlator.lef,\
  make abstract-port $(GRADE_1250_MAKE): flow/port_correlator/abstract.tcl on $(GRADE_1250_PORT_BUILD)/11_finish.odb,$(GRADE_1250_MAKE))
$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_copy,$(PORT_1250_HANDOFF)/port_correlator_$(corner).lib,\
  $(GRADE_1250_VIEWS)/port_correlator_$(corner).lib,\
  make abstract-port $(GRADE_1250_MAKE): flow/port_correlator/abstract.tcl on $(GRADE_1250_PORT_BUILD)/11_finish.odb \
  with the router's SPEF$(comma) func mode at 800 ps,$(GRADE_1250_MAKE)))
$(call handoff_copy,$(PORT_1250_HANDOFF)/port_correlator.v,$(GRADE_1250_VIEWS)/port_correlator.v,\
  make views-port $(GRADE_1250_MAKE): flow/port_correlator/parasitics.tcl on $(GRADE_1250_PORT_BUILD)/11_finish.odb,$(GRADE_1250_MAKE))
$(foreach sdc,common func_1250 shift,$(call handoff_copy,$(PORT_1250_HANDOFF)/$(sdc).sdc,\
  constraints/port_correlator/$(sdc).sdc,committed constraints))

$(call handoff_copy,$(TOP_1250_HANDOFF)/burst_correlator.gds,$(GRADE_1250_TOP_BUILD)/burst_correlator.gds,\
  make gds-top $(GRADE_1250_MAKE): flow/common/merge_gds.py on $(GRADE_1250_TOP_DEF) \
  with the 1.25 GHz partition's GDS,$(GRADE_1250_MAKE))
$(call handoff_copy,$(TOP_1250_HANDOFF)/burst_correlator.v,$(GRADE_1250_TOP_BUILD)/11_finish.v,\
  make route-top $(GRADE_1250_MAKE): flow/burst_correlator/finish.tcl,$(GRADE_1250_MAKE))
$(foreach sdc,common func_1250 shift_1250,$(call handoff_copy,$(TOP_1250_HANDOFF)/$(sdc).sdc,\
  constraints/burst_correlator/$(sdc).sdc,committed constraints))
endif

# Parasitics
# Extracted by OpenROAD from the DEF, as sign-off extracts them. The SPEF
# that the router writes for the partition's own views is not taken,
# because its extraction of the same layout carries more capacitance than
# the one that sign-off times with.
PARASITICS_RUN = $(OPENROAD) -exit -no_splash -threads $(THREADS) flow/handoff/parasitics.tcl
parasitics_origin = make handoff: flow/handoff/parasitics.tcl on $(1)$(comma) \
  one extraction for SS$(comma) TT and FF because the kit's RC rules hold a single model

# $(1) folder, $(2) level, $(3) abstracts that its DEF places, $(4) DEF
# where it is not held in the folder
define handoff_parasitics
$(foreach corner,$(HANDOFF_CORNERS),$(1)/$(2)_$(corner).spef) &: flow/handoff/parasitics.tcl $(or $(4),$(1)/$(2).def) $(3)
	@mkdir -p $(HANDOFF)/logs
	PARASITICS_DEF=$(or $(4),$(1)/$(2).def) PARASITICS_LEFS="$(3)" PARASITICS_OUT=$(1)/$(2) $(PARASITICS_RUN) \
	  > $(HANDOFF)/logs/parasitics_$(notdir $(1)).log 2>&1 || { tail -20 $(HANDOFF)/logs/parasitics_$(notdir $(1)).log; exit 1; }
$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_product,$(1)/$(2)_$(corner).spef,\
  $(call parasitics_origin,$(or $(4),the DEF of this folder))))
endef

$(eval $(call handoff_parasitics,$(PORT_HANDOFF),port_correlator,))
$(eval $(call handoff_parasitics,$(TOP_HANDOFF),burst_correlator,$(PORT_HANDOFF)/port_correlator.lef))
ifeq ($(HANDOFF_ECO),1)
$(eval $(call handoff_parasitics,$(ECO_HANDOFF),port_correlator,))
endif
ifeq ($(HANDOFF_METAL),1)
$(eval $(call handoff_parasitics,$(METAL_HANDOFF),port_correlator,))
endif
ifeq ($(HANDOFF_1250),1)
$(eval $(call handoff_parasitics,$(PORT_1250_HANDOFF),port_correlator,,$(GRADE_1250_PORT_DEF)))
$(eval $(call handoff_parasitics,$(TOP_1250_HANDOFF),burst_correlator,$(PORT_1250_HANDOFF)/port_correlator.lef,$(GRADE_1250_TOP_DEF)))
HANDOFF_MADE_FROM += $(GRADE_1250_PORT_DEF) $(GRADE_1250_TOP_DEF)
handoff_make.$(GRADE_1250_PORT_DEF) := $(GRADE_1250_MAKE)
handoff_make.$(GRADE_1250_TOP_DEF) := $(GRADE_1250_MAKE)
endif

# Top abstract
# The top's Liberty views, one session for each corner with the partition's
# view of that corner, and its LEF
# $(1) folder, $(2) partition folder, $(3) 1 to write the LEF
define handoff_top_views
$(1)/burst_correlator_%.lib: flow/handoff/abstract.tcl $(TOP_HANDOFF)/burst_correlator.odb $(TOP_HANDOFF)/burst_correlator_%.spef \
  $(2)/port_correlator_%.lib $(TOP_HANDOFF)/func.sdc $(TOP_HANDOFF)/common.sdc $(LAYOUT_COMMON)
	@mkdir -p $(HANDOFF)/logs
	ABSTRACT_CORNER=$$(call upper,$$*) ABSTRACT_DB=$(TOP_HANDOFF)/burst_correlator.odb ABSTRACT_SPEF=$(TOP_HANDOFF)/burst_correlator_$$*.spef \
	  ABSTRACT_PARTITION_LIBERTY=$(2)/port_correlator_$$*.lib ABSTRACT_SDC=$(TOP_HANDOFF)/func.sdc ABSTRACT_OUT=$(1) \
	  ABSTRACT_LEF=$(3) $(PNR_RUN) $$< > $(HANDOFF)/logs/abstract_$(notdir $(1))_$$*.log 2>&1 \
	  || { tail -20 $(HANDOFF)/logs/abstract_$(notdir $(1))_$$*.log; exit 1; }
$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_product,$(1)/burst_correlator_$(corner).lib,\
  make handoff: flow/handoff/abstract.tcl on $(TOP_HANDOFF)/burst_correlator.odb with its SPEF and \
  $(2)/port_correlator_$(corner).lib$(comma) func mode))
endef

$(eval $(call handoff_top_views,$(TOP_HANDOFF),$(PORT_HANDOFF),1))
$(TOP_HANDOFF)/burst_correlator.lef: $(TOP_HANDOFF)/burst_correlator_ss.lib
$(call handoff_product,$(TOP_HANDOFF)/burst_correlator.lef,\
  make handoff: flow/handoff/abstract.tcl on $(TOP_HANDOFF)/burst_correlator.odb$(comma) in the SS session)
ifeq ($(HANDOFF_ECO),1)
$(eval $(call handoff_top_views,$(ECO_TOP_HANDOFF),$(ECO_HANDOFF),0))
endif
ifeq ($(HANDOFF_METAL),1)
$(eval $(call handoff_top_views,$(METAL_TOP_HANDOFF),$(METAL_HANDOFF),0))
endif

# Top views and the clock exceptions
# The router's abstract writer leaves out exceptions with -to or -through,
# which are the max delays and hold false paths between clk and pclk. The
# views are written again from constraints without those four lines and
# must match arc for arc, and no path between the two clocks may start at
# an input or end at an output, where the exceptions could change an arc.
VIEW_CHECK = build/checks/top_views
VIEW_CHECK_SDC = $(VIEW_CHECK)/sdc
VIEW_CHECK_RUN = $(PNR) -exit -threads $(THREADS)
CLOCK_EXCEPTIONS = ^set_(max_delay|false_path) .*-from \[get_clocks (clk|pclk)\] -to \[get_clocks (clk|pclk)\]
COMPARE_ARCS = $(PYTHON) scripts/compare_liberty_arcs.py --cell burst_correlator
CROSSINGS_ENV = CROSSINGS_CORNER=SS CROSSINGS_DB=$(TOP_HANDOFF)/burst_correlator.odb \
  CROSSINGS_SPEF=$(TOP_HANDOFF)/burst_correlator_ss.spef CROSSINGS_PARTITION_LIBERTY=$(PORT_HANDOFF)/port_correlator_ss.lib

$(VIEW_CHECK_SDC)/func.sdc: constraints/burst_correlator/func.sdc constraints/burst_correlator/common.sdc
	@mkdir -p $(@D)
	grep -v -E '$(CLOCK_EXCEPTIONS)' constraints/burst_correlator/common.sdc > $(@D)/common.sdc || true
	test "$$(diff constraints/burst_correlator/common.sdc $(@D)/common.sdc | grep -c '^<')" = 4 \
	  || { echo "common.sdc does not hold exactly four exceptions between clk and pclk"; exit 1; }
	cp constraints/burst_correlator/func.sdc $@

.PHONY: check-top-views check-top-views-fault
check-top-views: $(foreach corner,$(HANDOFF_CORNERS),$(TOP_HANDOFF)/burst_correlator_$(corner).lib) \
  $(VIEW_CHECK_SDC)/func.sdc scripts/compare_liberty_arcs.py flow/handoff/crossings.tcl flow/handoff/abstract.tcl
	@mkdir -p $(VIEW_CHECK)/views
	status=0; for corner in $(HANDOFF_CORNERS); do \
	  ABSTRACT_CORNER=$$(echo $$corner | tr a-z A-Z) ABSTRACT_DB=$(TOP_HANDOFF)/burst_correlator.odb \
	    ABSTRACT_SPEF=$(TOP_HANDOFF)/burst_correlator_$$corner.spef ABSTRACT_PARTITION_LIBERTY=$(PORT_HANDOFF)/port_correlator_$$corner.lib \
	    ABSTRACT_SDC=$(VIEW_CHECK_SDC)/func.sdc ABSTRACT_OUT=$(VIEW_CHECK)/views ABSTRACT_LEF=0 \
	    $(VIEW_CHECK_RUN) flow/handoff/abstract.tcl > $(VIEW_CHECK)/abstract_$$corner.log 2>&1 \
	    || { tail -20 $(VIEW_CHECK)/abstract_$$corner.log; exit 1; }; \
	  $(COMPARE_ARCS) $(TOP_HANDOFF)/burst_correlator_$$corner.lib $(VIEW_CHECK)/views/burst_correlator_$$corner.lib \
	    > $(VIEW_CHECK)/arcs_$$corner.log 2>&1 || status=1; \
	  sed "s/^/$$corner: /" $(VIEW_CHECK)/arcs_$$corner.log; \
	done; \
	$(CROSSINGS_ENV) CROSSINGS_SDC=$(VIEW_CHECK_SDC)/func.sdc $(VIEW_CHECK_RUN) flow/handoff/crossings.tcl \
	  > $(VIEW_CHECK)/crossings.log 2>&1 || status=1; \
	grep -E '^(clk|pclk) to |^CROSSINGS' $(VIEW_CHECK)/crossings.log; \
	grep -q '^CROSSINGS PASS' $(VIEW_CHECK)/crossings.log || status=1; \
	exit $$status

# One setup value of apb_psel raised by 0.01 ps must fail the comparison,
# and apb_psel launched on clk as well must fail the crossing query.
VIEW_FAULT = $(VIEW_CHECK)/fault

check-top-views-fault: $(TOP_HANDOFF)/burst_correlator_ss.lib $(VIEW_CHECK_SDC)/func.sdc \
  scripts/compare_liberty_arcs.py flow/handoff/crossings.tcl
	@mkdir -p $(VIEW_FAULT)
	awk '/pin\("apb_psel"\)/ { pin = 1 } pin && /timing_type : setup_rising/ { setup = 1 } \
	  setup && /values\("/ && !done { sub(/values\("[-0-9.]+/, "&1"); done = 1 } { print }' \
	  $(TOP_HANDOFF)/burst_correlator_ss.lib > $(VIEW_FAULT)/changed_arc.lib
	test "$$(diff $(TOP_HANDOFF)/burst_correlator_ss.lib $(VIEW_FAULT)/changed_arc.lib | grep -c '^>')" = 1 \
	  || { echo "the fault was not planted: no setup arc of apb_psel"; exit 1; }
	if $(COMPARE_ARCS) $(TOP_HANDOFF)/burst_correlator_ss.lib $(VIEW_FAULT)/changed_arc.lib > $(VIEW_FAULT)/arcs.log 2>&1; then \
	  echo "the arc comparison passed a changed setup arc"; exit 1; fi
	grep -F 'differs: pin(apb_psel)/timing[related_pin=pclk,timing_type=setup_rising]#1: values' $(VIEW_FAULT)/arcs.log
	cp $(VIEW_CHECK_SDC)/common.sdc $(VIEW_FAULT)/common.sdc
	{ cat $(VIEW_CHECK_SDC)/func.sdc; echo 'set_input_delay -clock clk 100 -add_delay [get_ports apb_psel]'; } > $(VIEW_FAULT)/func.sdc
	if $(CROSSINGS_ENV) CROSSINGS_SDC=$(VIEW_FAULT)/func.sdc $(VIEW_CHECK_RUN) flow/handoff/crossings.tcl \
	  > $(VIEW_FAULT)/crossings.log 2>&1 && grep -q '^CROSSINGS PASS' $(VIEW_FAULT)/crossings.log; then \
	  echo "the crossing query passed an input launched on both clocks"; exit 1; fi
	grep -E '^clk to pclk: [1-9]|^CROSSINGS FAIL' $(VIEW_FAULT)/crossings.log

# Flat timing of both levels on the hand-off's own netlists and SPEF. A
# session that fails stays in the reports and the manifest, and one that
# does not finish stops the hand-off.
# $(1) folder, $(2) partition folder, $(3) top folder, $(4) speed grade
# argument of make, which picks the top's constraints of that grade
define handoff_flat
$(1)/summary.txt: scripts/flat_timing.tcl $(2)/port_correlator.v $(2)/port_correlator_ss.spef \
  $(3)/burst_correlator.v $(3)/burst_correlator_ss.spef
	@mkdir -p $(1)
	rm -f $(1)/*
	-$(MAKE) --no-print-directory check-flat FLAT_BUILD=$(1) CHECK_PORT_NETLIST=$(2)/port_correlator.v \
	  CHECK_TOP_NETLIST=$(3)/burst_correlator.v FLAT_PORT_SPEF=$(2)/port_correlator_ss.spef \
	  FLAT_TOP_SPEF=$(3)/burst_correlator_ss.spef $(4)
	@test "$$$$(grep -c -E ' (pass|fail)$$$$' $$@ 2>/dev/null)" = 4 || { echo "flat timing did not finish every session, see $(1)"; exit 1; }
HANDOFF_FOLDERS += $(1)
handoff_origin.$(1) := make handoff: make check-flat$(if $(4), $(4)) (scripts/flat_timing.tcl) on the netlists and SS SPEF of this hand-off
endef

$(eval $(call handoff_flat,$(HANDOFF)/flat,$(PORT_HANDOFF),$(TOP_HANDOFF)))
ifeq ($(HANDOFF_ECO),1)
$(eval $(call handoff_flat,$(HANDOFF)/flat_eco,$(ECO_HANDOFF),$(TOP_HANDOFF)))
endif
ifeq ($(HANDOFF_METAL),1)
$(eval $(call handoff_flat,$(HANDOFF)/flat_metal,$(METAL_HANDOFF),$(TOP_HANDOFF)))
endif
ifeq ($(HANDOFF_1250),1)
$(eval $(call handoff_flat,$(HANDOFF)/flat_1250,$(PORT_1250_HANDOFF),$(TOP_1250_HANDOFF),$(GRADE_1250_MAKE)))
endif

# Manifest
# Every file of the hand-off with its size, checksum, origin and source,
# the commit, and whether each level's last sign-off report was made on the
# same files. Files left from an earlier hand-off are removed.
HANDOFF_TARGETS = $(HANDOFF_FILES) $(addsuffix /summary.txt,$(HANDOFF_FOLDERS))
HANDOFF_LEVELS = port_correlator burst_correlator port_correlator_eco burst_correlator_eco \
  port_correlator_metal burst_correlator_metal port_correlator_1250 burst_correlator_1250 \
  flat flat_eco flat_metal flat_1250 metal_layers
HANDOFF_SIGNOFF = port_correlator burst_correlator $(if $(filter 1,$(HANDOFF_ECO)),port_correlator_eco burst_correlator_eco) \
  $(if $(filter 1,$(HANDOFF_METAL)),port_correlator_metal burst_correlator_metal) \
  $(if $(filter 1,$(HANDOFF_1250)),port_correlator_1250 burst_correlator_1250)

# Whether make has a source up to date, asked with the arguments that build it
handoff_current = $(MAKE) --no-print-directory -q $(1) HANDOFF_AS_BUILT=0 $(handoff_make.$(1)) > /dev/null 2>&1; \
  printf '%s\t%s\n' $(1) $$? >> $(HANDOFF)/current.tsv;

.PHONY: handoff-manifest
handoff-manifest: $(HANDOFF_TARGETS) scripts/handoff_manifest.py
	$(shell mkdir -p $(HANDOFF))$(file >$(HANDOFF)/plan.tsv,$(foreach entry,$(HANDOFF_FILES),$(entry)$(tab)$(handoff_source.$(entry))$(tab)$(handoff_origin.$(entry))$(newline))$(foreach folder,$(HANDOFF_FOLDERS),$(folder)/$(tab)-$(tab)$(handoff_origin.$(folder))$(newline)))
	@rm -f $(HANDOFF)/current.tsv
	@if [ $(HANDOFF_AS_BUILT) = 1 ]; then \
	  $(foreach source,$(sort $(HANDOFF_SOURCES) $(HANDOFF_MADE_FROM)),$(call handoff_current,$(source))) \
	fi
	$(PYTHON) scripts/handoff_manifest.py --handoff $(HANDOFF) --plan $(HANDOFF)/plan.tsv $(addprefix --level ,$(HANDOFF_LEVELS)) \
	  $(if $(filter 1,$(HANDOFF_AS_BUILT)),--current $(HANDOFF)/current.tsv) \
	  $(foreach name,$(HANDOFF_SIGNOFF),--signoff build/signoff/$(name)/report.json) \
	  $(if $(filter 1,$(HANDOFF_METAL)),--layer-compare $(LAYERS_HANDOFF)/compare.log) \
	  $(addprefix --made-from ,$(HANDOFF_MADE_FROM)) \
	  --note "ECO partition: $(if $(filter 1,$(HANDOFF_ECO)),included,left out (HANDOFF_ECO=0))" \
	  --note "metal-only partition: $(if $(filter 1,$(HANDOFF_METAL)),included,left out (HANDOFF_METAL=0))" \
	  --note "1.25 GHz grade: $(if $(filter 1,$(HANDOFF_1250)),included,left out (HANDOFF_1250=0))"

# The levels are built in the order of make signoff, each step a make call
# of its own, because the top's synthesis reads the partition's views. The
# partition's views then come from its routed database.
ECO_TARGETS ?= eco
METAL_TARGETS ?= metal

.PHONY: handoff
handoff:
ifneq ($(HANDOFF_AS_BUILT),1)
	$(MAKE) synth-port
	$(MAKE) $(SIGNOFF_PORT_LAYOUT)
	$(MAKE) synth-top
	$(MAKE) $(SIGNOFF_TOP_LAYOUT)
ifeq ($(HANDOFF_ECO),1)
	$(MAKE) $(ECO_TARGETS)
endif
ifeq ($(HANDOFF_METAL),1)
	$(MAKE) $(METAL_TARGETS)
endif
ifeq ($(HANDOFF_1250),1)
	$(MAKE) synth-port $(GRADE_1250_MAKE)
	$(MAKE) $(SIGNOFF_PORT_LAYOUT) $(GRADE_1250_MAKE)
	$(MAKE) synth-top $(GRADE_1250_MAKE)
	$(MAKE) $(SIGNOFF_TOP_LAYOUT) $(GRADE_1250_MAKE)
endif
endif
	$(MAKE) --no-print-directory check-top-views PORT_ABSTRACT_STAGE=11_finish
	$(MAKE) --no-print-directory handoff-manifest PORT_ABSTRACT_STAGE=11_finish

# Abstract check of the ECO partition
# The pins, outline and obstructions of the two abstracts and the places of
# the memories in the two routed DEFs must agree exactly. The speed grade
# compares its partition with the frozen one through the same variables.
ABSTRACT_BUILD = build/checks/abstract
FROZEN_LEF ?= $(PORT_VIEWS)/port_correlator.lef
FROZEN_DEF ?= $(PORT_BUILD)/11_finish.def
ABSTRACT_REFERENCE ?= frozen
ABSTRACT_SUBJECT ?= ECO
CHECK_ABSTRACT = $(PYTHON) scripts/check_abstract.py --frozen-lef $(FROZEN_LEF) --frozen-def $(FROZEN_DEF) \
  --reference-name '$(ABSTRACT_REFERENCE)' --subject-name '$(ABSTRACT_SUBJECT)'

# $(1) log
abstract_verdict = status=$$?; grep -E '^(FAIL|ABSTRACT CHECK)' $(1); \
  if [ $$status -ne 0 ] || ! grep -q '^ABSTRACT CHECK PASS' $(1); then \
    echo "abstract check failed (exit $$status), see $(1)"; exit 1; fi

.PHONY: check-abstract check-abstract-fault
check-abstract: scripts/check_abstract.py $(FROZEN_LEF) $(FROZEN_DEF) $(ECO_LEF) $(ECO_DEF)
	@mkdir -p $(ABSTRACT_BUILD)
	$(CHECK_ABSTRACT) --eco-lef $(ECO_LEF) --eco-def $(ECO_DEF) > $(ABSTRACT_BUILD)/check.log 2>&1; \
	  $(call abstract_verdict,$(ABSTRACT_BUILD)/check.log)

# The frozen partition against itself must pass. A copy of its LEF with the
# pin cfg_fec_ratio[0] moved east by one M5 track (48 nm), and a copy of its
# DEF with a register file of the second state bank moved up by one row (270 nm), must fail.
ABSTRACT_FAULT = $(ABSTRACT_BUILD)/fault
MOVED_PIN = cfg_fec_ratio[0]
MOVED_MEMORY = u_alloc_state.g_bank\[1\].u_bank.u_ram.g_slice\[0\].u_ram.u_ram

check-abstract-fault: scripts/check_abstract.py $(FROZEN_LEF) $(FROZEN_DEF)
	@mkdir -p $(ABSTRACT_FAULT)
	$(CHECK_ABSTRACT) --eco-lef $(FROZEN_LEF) --eco-def $(FROZEN_DEF) > $(ABSTRACT_FAULT)/same.log 2>&1; \
	  $(call abstract_verdict,$(ABSTRACT_FAULT)/same.log)
	PIN='$(MOVED_PIN)' awk '$$1 == "PIN" && $$2 == ENVIRON["PIN"] { inside = 1 } \
	  inside && $$1 == "RECT" { $$2 = sprintf("%.3f", $$2 + 0.048); $$4 = sprintf("%.3f", $$4 + 0.048); $$0 = "        " $$0 } \
	  $$1 == "END" && $$2 == ENVIRON["PIN"] { inside = 0 } { print }' $(FROZEN_LEF) > $(ABSTRACT_FAULT)/moved_pin.lef
	test "$$(diff $(FROZEN_LEF) $(ABSTRACT_FAULT)/moved_pin.lef | grep -c '^>')" = 1 \
	  || { echo "the fault was not planted: $(MOVED_PIN) is not one shape"; exit 1; }
	if $(CHECK_ABSTRACT) --eco-lef $(ABSTRACT_FAULT)/moved_pin.lef --eco-def $(FROZEN_DEF) \
	  > $(ABSTRACT_FAULT)/moved_pin.log 2>&1; then echo "abstract check passed a moved pin"; exit 1; fi
	grep -F 'FAIL: pin $(MOVED_PIN): $(ABSTRACT_REFERENCE) has M5 RECT' $(ABSTRACT_FAULT)/moved_pin.log
	MEMORY='$(MOVED_MEMORY)' awk '$$1 == "-" && $$2 == ENVIRON["MEMORY"] && $$5 == "FIXED" { $$8 += 270; $$0 = "    " $$0 } { print }' \
	  $(FROZEN_DEF) > $(ABSTRACT_FAULT)/moved_memory.def
	test "$$(diff $(FROZEN_DEF) $(ABSTRACT_FAULT)/moved_memory.def | grep -c '^>')" = 1 \
	  || { echo "the fault was not planted: $(MOVED_MEMORY) is not placed on one line"; exit 1; }
	if $(CHECK_ABSTRACT) --eco-lef $(FROZEN_LEF) --eco-def $(ABSTRACT_FAULT)/moved_memory.def \
	  > $(ABSTRACT_FAULT)/moved_memory.log 2>&1; then echo "abstract check passed a moved memory"; exit 1; fi
	grep -F 'FAIL: memory $(MOVED_MEMORY): $(ABSTRACT_REFERENCE) ' $(ABSTRACT_FAULT)/moved_memory.log

# Base layers of the metal-only partition
# Only the metals and vias from M1 up may differ from the ECO partition. M1
# belongs to the change because the router's V1 vias land on the cells' M1
# pins. Every other layer is a base layer: wells, fins, gates, gate cuts,
# active, selects, the local interconnect and V0, the threshold and
# boundary markers, and any layer that the kit does not name, such as the
# one that the DEF reader makes for the placement regions.
LAYER_COMPARE = $(PYTHON_EXE) scripts/compare_gds_layers.py --layer-properties $(ASAP7)/KLayout/asap7.lyp \
  --changeable '^(M[1-9]|V[1-9])$$'

# $(1) log
layer_verdict = status=$$?; grep -E '^(differs|LAYER COMPARE|[0-9]+ layers compared)' $(1); \
  if [ $$status -ne 0 ] || ! grep -q '^LAYER COMPARE PASS' $(1); then \
    echo "layer comparison failed (exit $$status), see $(1)"; exit 1; fi

$(METAL_LAYERS)/layers.txt $(METAL_LAYERS)/compare.log &: $(ECO_GDS) $(METAL_GDS) scripts/compare_gds_layers.py
	@mkdir -p $(METAL_LAYERS)
	rm -f $(METAL_LAYERS)/layers.txt
	$(LAYER_COMPARE) $(ECO_GDS) $(METAL_GDS) > $(METAL_LAYERS)/compare.log 2>&1; \
	  $(call layer_verdict,$(METAL_LAYERS)/compare.log)
	sed -n 's/^differs: //p' $(METAL_LAYERS)/compare.log > $(METAL_LAYERS)/layers.txt

# The ECO partition against itself must pass. The frozen partition against
# the ECO partition must fail, because the ECO put its cells where fill was.
LAYER_FAULT = $(METAL_LAYERS)/fault

.PHONY: check-metal-layers check-metal-layers-fault
check-metal-layers: $(METAL_LAYERS)/layers.txt

check-metal-layers-fault: $(PORT_VIEWS)/port_correlator.gds $(ECO_GDS) scripts/compare_gds_layers.py
	@mkdir -p $(LAYER_FAULT)
	$(LAYER_COMPARE) $(ECO_GDS) $(ECO_GDS) > $(LAYER_FAULT)/same.log 2>&1; \
	  $(call layer_verdict,$(LAYER_FAULT)/same.log)
	if $(LAYER_COMPARE) $(PORT_VIEWS)/port_correlator.gds $(ECO_GDS) > $(LAYER_FAULT)/frozen_eco.log 2>&1; then \
	  echo "layer comparison passed the ECO partition against the frozen one"; exit 1; fi
	grep -E '^differs: 11/0 Active \(base\)' $(LAYER_FAULT)/frozen_eco.log
	grep -E '^LAYER COMPARE FAIL: base layers differ' $(LAYER_FAULT)/frozen_eco.log
