# Synthesis of both levels into build/LEVEL/synth.v

PARTITION_SOURCES = $(wildcard rtl/common/*.sv rtl/port/*.sv)
TOP_SOURCES = $(wildcard rtl/common/*.sv rtl/port/*.sv rtl/top/*.sv)
PARTITION_LIB ?= build/port_correlator/views/port_correlator_ss.lib
export PARTITION_LIB

build/port_correlator/synth.v: tools/synth.tcl $(PARTITION_SOURCES) $(wildcard constraints/port_correlator/*.sdc)
	@mkdir -p $(@D)
	THREADS=$(BUILD_THREADS) $(SYNTH) tools/synth.tcl port_correlator > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-2]' $(@D)/synth.log

build/burst_correlator/synth.v: tools/synth.tcl $(TOP_SOURCES) $(wildcard constraints/burst_correlator/*.sdc) $(wildcard $(PARTITION_LIB))
	@mkdir -p $(@D)
	THREADS=$(BUILD_THREADS) $(SYNTH) tools/synth.tcl burst_correlator > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-2]' $(@D)/synth.log
