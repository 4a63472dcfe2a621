# Equivalence of each level's latest netlist with its RTL, in build/LEVEL/equiv.
# The layout's make include points EQUIV_NETLIST_LEVEL at a later netlist and
# sets EQUIV_STITCHED_LEVEL to 1 once the scan chains are in it.

EQUIV_NETLIST_port_correlator ?= build/port_correlator/synth.v
EQUIV_NETLIST_burst_correlator ?= build/burst_correlator/synth.v
EQUIV_STITCHED_port_correlator ?= 0
EQUIV_STITCHED_burst_correlator ?= 0

# Layout may size cells into any flavour.
EQUIV_LIBERTY = $(call slow_liberty,LVT RVT SLVT)

EQUIV_SOURCES_port_correlator = $(PARTITION_SOURCES)
EQUIV_SOURCES_burst_correlator = $(TOP_SOURCES)
EQUIV_BOXES_burst_correlator = --blackbox port_correlator

# eqcheck refuses paths through a link and inputs in its own folder, so it
# runs in the real folder with its inputs one level below.
.PHONY: equiv-port equiv-top
equiv-port: build/port_correlator/equiv/passed
equiv-top: build/burst_correlator/equiv/passed

build/%/equiv/passed: build/%/synth.v tools/equiv_job.tcl $$(EQUIV_NETLIST_$$*)
	rm -rf $(@D)
	mkdir -p $(@D)/in
	cp -r build/$*/stages $(@D)/in/stages
	$(SYNTH) ref --top $* $(addprefix --lib ,$(EQUIV_LIBERTY)) $(EQUIV_BOXES_$*) \
	  $(if $(filter 1,$(EQUIV_STITCHED_$*)),--remove-port scan_out) \
	  --findings $(@D)/in/ref.v.found -o $(@D)/in/ref.v $(EQUIV_SOURCES_$*) > $(@D)/ref.log 2>&1 \
	  || { tail -20 $(@D)/ref.log; exit 1; }
	$(TCLSH) tools/equiv_job.tcl $* $(EQUIV_NETLIST_$*) $(@D) $(EQUIV_STITCHED_$*) $(EQUIV_LIBERTY)
	cd "$$(realpath $(@D))" && $(EQUIV) --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -5 run.log; \
	  if [ $$status -ne 0 ]; then echo "equivalence of $* not shown (exit $$status)"; exit 1; fi
	touch $@
