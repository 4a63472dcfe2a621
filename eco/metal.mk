# Metal-only ECO on the late ECO's routed partition: failed DBRu reports are
# no longer offered. The change connects spare cells of the base layout and
# reroutes the nets that it touches; every base layer stays.

METAL_BUILD = build/metal
METAL_SRC = $(METAL_BUILD)/src
METAL_VIEWS = $(METAL_BUILD)/views
METAL_PATCHES = $(sort $(wildcard eco/metal/*.patch))

# Sources
# The late ECO's patches first, then the metal-only change's own
$(METAL_SRC)/patched: $(ECO_PATCHES) $(METAL_PATCHES) $(shell find $(ECO_COPIED) -type f)
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	cp -r $(ECO_COPIED) $(METAL_SRC)/
	for patch in $(ECO_PATCHES) $(METAL_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(METAL_SRC) < $$patch || exit 1; \
	done
	touch $@

# Synthesis of the patched partition: the reference that the metal-only
# netlist is proved against
$(METAL_BUILD)/synth.v: $(METAL_SRC)/patched tools/synth.tcl
	@mkdir -p $(@D)
	cd $(METAL_SRC) && SYNTH_OUT=$(CURDIR)/$(METAL_BUILD) THREADS=$(or $(BUILD_THREADS),$(THREADS)) \
	  $(SYNTH) $(CURDIR)/tools/synth.tcl port_correlator \
	  > $(CURDIR)/$(METAL_BUILD)/synth.log 2>&1 || { tail -20 $(CURDIR)/$(METAL_BUILD)/synth.log; exit 1; }

METAL_CONFIG = signoff/port_correlator_metal.toml
METAL_SIGNOFF_VARS ?=

.PHONY: metal-src metal-synth metal-bench
metal-src: $(METAL_SRC)/patched
metal-synth: $(METAL_BUILD)/synth.v
metal-bench: $(METAL_SRC)/patched
	$(SIGNOFF) run $(METAL_CONFIG) $(METAL_SIGNOFF_VARS) --only lock,design,bench -j $(THREADS) --out $(METAL_BUILD)/signoff_bench

# Metal-only change on the routed late ECO partition
# METAL_START names the late ECO's build folder; its database is read as the
# late ECO leaves it.
METAL_START ?= $(ECO_BUILD)
METAL_LAYOUT = $(METAL_BUILD)/port_correlator_metal
METAL_ENV = METAL_START=$(METAL_START) METAL_BUILD=$(METAL_BUILD) LAYOUT_SDC=$(PORT_SDC)

$(METAL_LAYOUT).odb $(METAL_LAYOUT).def $(METAL_LAYOUT).v $(METAL_VIEWS)/port_correlator.spef &: \
  eco/metal/port_correlator_metal.tcl $(METAL_START)/port_correlator_eco.odb $(LAYOUT_COMMON)
	@mkdir -p $(METAL_BUILD)/logs
	$(METAL_ENV) $(PNR_RUN) eco/metal/port_correlator_metal.tcl > $(METAL_BUILD)/logs/metal.log 2>&1 \
	  || { tail -20 $(METAL_BUILD)/logs/metal.log; exit 1; }
	@grep -E '^(ECO |router violations|slack )' $(METAL_BUILD)/logs/metal.log

# Views, one corner a session, as for the late ECO
$(METAL_VIEWS)/port_correlator_%.lib: flow/port_correlator/abstract.tcl $(METAL_LAYOUT).odb \
  $(METAL_VIEWS)/port_correlator.spef $(LAYOUT_COMMON)
	LAYOUT_BUILD=$(METAL_BUILD) LAYOUT_SDC=$(PORT_SDC) ABSTRACT_CORNER=$(call upper,$*) \
	  ABSTRACT_STAGE=$(notdir $(METAL_LAYOUT)) ABSTRACT_SPEF=$(METAL_VIEWS)/port_correlator.spef \
	  $(PNR_RUN) $< > $(METAL_BUILD)/logs/abstract_$*.log 2>&1 \
	  || { tail -20 $(METAL_BUILD)/logs/abstract_$*.log; exit 1; }
$(METAL_VIEWS)/port_correlator.lef: $(METAL_VIEWS)/port_correlator_ss.lib

$(METAL_VIEWS)/port_correlator.gds: $(METAL_LAYOUT).def flow/common/merge_gds.py
	$(MERGE_GDS) --def $< --out $@ > $(METAL_BUILD)/logs/gds.log 2>&1 \
	  || { tail -20 $(METAL_BUILD)/logs/gds.log; exit 1; }

# The top keeps its layout and abstract, so the LEF must equal the late
# ECO's, which equals the frozen one.
metal-lef-check: $(METAL_VIEWS)/port_correlator.lef
	diff -q $(ECO_VIEWS)/port_correlator.lef $< \
	  || { echo "the metal-only partition's LEF differs from the late ECO's"; exit 1; }

# The top with the metal-only partition in all eight copies: the top's
# routed DEF, copied, and its GDS merged with the metal-only partition's.
# Run after the top is built, as make signoff does.
METAL_TOP_DEF = $(ECO_TOP_START)/11_finish.def

$(METAL_BUILD)/burst_correlator_metal.def: $(METAL_TOP_DEF)
	@mkdir -p $(@D)
	cp $< $@

$(METAL_BUILD)/burst_correlator_metal.gds: $(METAL_BUILD)/burst_correlator_metal.def $(METAL_VIEWS)/port_correlator.gds \
  $(METAL_VIEWS)/port_correlator.lef flow/common/merge_gds.py
	@mkdir -p $(METAL_BUILD)/logs
	$(MERGE_GDS) --lef $(METAL_VIEWS)/port_correlator.lef --gds $(METAL_VIEWS)/port_correlator.gds \
	  --def $< --out $@ > $(METAL_BUILD)/logs/gds_top.log 2>&1 || { tail -20 $(METAL_BUILD)/logs/gds_top.log; exit 1; }

# Sign-off checks while working, each set in a folder of its own
METAL_CHECKS ?= frozen,goals,equiv,rtl
METAL_RUN ?= checks

metal-signoff-checks:
	$(SIGNOFF) run $(METAL_CONFIG) $(METAL_SIGNOFF_VARS) --only $(METAL_CHECKS) -j $(THREADS) \
	  --out $(METAL_BUILD)/signoff_$(METAL_RUN)

.PHONY: metal metal-layout metal-views metal-gds-top metal-lef-check metal-signoff-checks
metal-layout: $(METAL_LAYOUT).odb
metal-views: $(METAL_VIEWS)/port_correlator_ss.lib $(METAL_VIEWS)/port_correlator_tt.lib \
  $(METAL_VIEWS)/port_correlator_ff.lib $(METAL_VIEWS)/port_correlator.gds
metal-gds-top: $(METAL_BUILD)/burst_correlator_metal.gds
metal: metal-synth metal-layout metal-views metal-lef-check metal-gds-top
