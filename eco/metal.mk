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
