# ECO of the partition after RTL freeze: the patched sources and their
# synthesis, the ECO on the frozen routed partition, its views, and the
# top's GDS with the ECO partition in every copy. The frozen design's own
# sources and build folders are only read.

ECO_BUILD = build/eco
ECO_SRC = $(ECO_BUILD)/src
ECO_VIEWS = $(ECO_BUILD)/views
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_COPIED = rtl tb model sim constraints
ECO_START ?= build/port_correlator
ECO_TOP_START ?= build/burst_correlator

# Sources
# A fresh copy each time, so that a patch never meets its own earlier
# result. Every eco/*.patch is applied, the bench's too.
$(ECO_SRC)/patched: $(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	touch $@

# Synthesis of the patched partition with the project's own script and
# settings, run from the copy so that it reads the patched RTL
$(ECO_BUILD)/synth.v: $(ECO_SRC)/patched tools/synth.tcl
	@mkdir -p $(@D)
	cd $(ECO_SRC) && SYNTH_OUT=$(CURDIR)/$(ECO_BUILD) THREADS=$(or $(BUILD_THREADS),$(THREADS)) \
	  $(SYNTH) $(CURDIR)/tools/synth.tcl port_correlator \
	  > $(CURDIR)/$(ECO_BUILD)/synth.log 2>&1 || { tail -20 $(CURDIR)/$(ECO_BUILD)/synth.log; exit 1; }

# The bench on the patched sources
ECO_CONFIG = signoff/port_correlator_eco.toml
ECO_SIGNOFF_VARS ?=

.PHONY: eco-src eco-synth eco-bench
eco-src: $(ECO_SRC)/patched
eco-synth: $(ECO_BUILD)/synth.v
eco-bench: $(ECO_SRC)/patched
	$(SIGNOFF) run $(ECO_CONFIG) $(ECO_SIGNOFF_VARS) --only lock,design,bench -j $(THREADS) --out $(ECO_BUILD)/signoff_bench

# ECO on the routed partition
# ECO_START names the frozen partition's build folder. Its database is read
# as the frozen flow leaves it, so a rebuilt frozen layout takes the same ECO.
# In the frozen build folder, make first brings that layout up to date.
ECO_LAYOUT = $(ECO_BUILD)/port_correlator_eco
ECO_ENV = ECO_START=$(ECO_START) ECO_BUILD=$(ECO_BUILD) LAYOUT_SDC=$(PORT_SDC)

$(ECO_LAYOUT).odb $(ECO_LAYOUT).def $(ECO_LAYOUT).v $(ECO_VIEWS)/port_correlator.spef &: \
  eco/port_correlator_eco.tcl $(ECO_START)/11_finish.odb $(LAYOUT_COMMON)
	@mkdir -p $(ECO_BUILD)/logs
	$(ECO_ENV) $(PNR_RUN) eco/port_correlator_eco.tcl > $(ECO_BUILD)/logs/eco.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/logs/eco.log; exit 1; }
	@grep -E '^(ECO |router violations|slack )' $(ECO_BUILD)/logs/eco.log

# Views of the ECO partition, one corner a session, as for the frozen one
$(ECO_VIEWS)/port_correlator_%.lib: flow/port_correlator/abstract.tcl $(ECO_LAYOUT).odb \
  $(ECO_VIEWS)/port_correlator.spef $(LAYOUT_COMMON)
	LAYOUT_BUILD=$(ECO_BUILD) LAYOUT_SDC=$(PORT_SDC) ABSTRACT_CORNER=$(call upper,$*) \
	  ABSTRACT_STAGE=$(notdir $(ECO_LAYOUT)) ABSTRACT_SPEF=$(ECO_VIEWS)/port_correlator.spef \
	  $(PNR_RUN) $< > $(ECO_BUILD)/logs/abstract_$*.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/logs/abstract_$*.log; exit 1; }
$(ECO_VIEWS)/port_correlator.lef: $(ECO_VIEWS)/port_correlator_ss.lib

$(ECO_VIEWS)/port_correlator.gds: $(ECO_LAYOUT).def flow/common/merge_gds.py
	$(MERGE_GDS) --def $< --out $@ > $(ECO_BUILD)/logs/gds.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/logs/gds.log; exit 1; }

# The top keeps its layout and abstract, so the ECO partition's LEF must
# equal the frozen one.
eco-lef-check: $(ECO_VIEWS)/port_correlator.lef
	diff -q $(ECO_START)/views/port_correlator.lef $< \
	  || { echo "the ECO partition's LEF differs from the frozen one"; exit 1; }

# The top with the ECO partition in all eight copies: the frozen top's
# routed DEF, copied as the ECO top's layout, and its GDS merged again with
# the ECO partition's. Both are files, so the hand-off takes the GDS that
# sign-off read. make signoff and make handoff route the top before they
# call make eco, so none of the top's flow runs again here. A lone make eco
# brings a stale top up to date first, as it does the frozen partition.
ECO_TOP_DEF = $(ECO_TOP_START)/11_finish.def
ECO_TOP_GDS = $(ECO_BUILD)/burst_correlator_eco.gds

$(ECO_BUILD)/burst_correlator_eco.def: $(ECO_TOP_DEF)
	@mkdir -p $(@D)
	cp $< $@

$(ECO_TOP_GDS): $(ECO_BUILD)/burst_correlator_eco.def $(ECO_VIEWS)/port_correlator.gds \
  $(ECO_VIEWS)/port_correlator.lef flow/common/merge_gds.py
	@mkdir -p $(ECO_BUILD)/logs
	$(MERGE_GDS) --lef $(ECO_VIEWS)/port_correlator.lef --gds $(ECO_VIEWS)/port_correlator.gds \
	  --def $< --out $@ > $(ECO_BUILD)/logs/gds_top.log 2>&1 || { rm -f $@; tail -20 $(ECO_BUILD)/logs/gds_top.log; exit 1; }

eco-gds-top: $(ECO_TOP_GDS)

# Sign-off checks while working, each set in a folder of its own
ECO_CHECKS ?= frozen,goals,equiv,rtl
ECO_RUN ?= checks

eco-signoff-checks:
	$(SIGNOFF) run $(ECO_CONFIG) $(ECO_SIGNOFF_VARS) --only $(ECO_CHECKS) -j $(THREADS) \
	  --out $(ECO_BUILD)/signoff_$(ECO_RUN)

.PHONY: eco eco-layout eco-views eco-gds-top eco-lef-check eco-signoff-checks
eco-layout: $(ECO_LAYOUT).odb
eco-views: $(ECO_VIEWS)/port_correlator_ss.lib $(ECO_VIEWS)/port_correlator_tt.lib \
  $(ECO_VIEWS)/port_correlator_ff.lib $(ECO_VIEWS)/port_correlator.gds
eco: eco-synth eco-layout eco-views eco-lef-check eco-gds-top
