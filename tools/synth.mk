# Synthesis of both levels into $(PORT_BUILD)/synth.v and $(TOP_BUILD)/synth.v
# The RTL and constraints are read from SYNTH_SRC: the checkout for the
# 1.0625 GHz grade, the patched copy for the 1.25 GHz grade.

PARTITION_SOURCES = $(wildcard rtl/common/*.sv rtl/port/*.sv)
TOP_SOURCES = $(wildcard rtl/common/*.sv rtl/port/*.sv rtl/top/*.sv)
SYNTH_INPUTS = $(if $(GRADE),$(SYNTH_SRC)/patched)
# Set here and passed on the command line, never through the environment,
# because make signoff builds both grades from one parent make.
PARTITION_LIB = $(PORT_BUILD)/views/port_correlator_ss.lib

# $(1) level, $(2) build folder
# The 1.25 GHz partition's memory clock latencies before the tree are read too.
synth_pre_tree = $(if $(wildcard constraints/$(1)/func$(GRADE_SUFFIX)_pre_tree.sdc),constraints/$(1)/func$(GRADE_SUFFIX)_pre_tree.sdc)
synth_run = cd $(SYNTH_SRC) && SYNTH_OUT=$(CURDIR)/$(2) SYNTH_SDC=constraints/$(1)/func$(GRADE_SUFFIX).sdc \
  SYNTH_PRE_TREE_SDC=$(call synth_pre_tree,$(1)) \
  PARTITION_LIB=$(abspath $(PARTITION_LIB)) THREADS=$(BUILD_THREADS) $(SYNTH) $(CURDIR)/tools/synth.tcl $(1) \
  > $(CURDIR)/$(2)/synth.log 2>&1 || { tail -20 $(CURDIR)/$(2)/synth.log; exit 1; }

$(PORT_BUILD)/synth.v: tools/synth.tcl $(PARTITION_SOURCES) $(PORT_SDC) $(PORT_PRE_TREE_SDC) constraints/port_correlator/common.sdc $(SYNTH_INPUTS)
	@mkdir -p $(@D)
	$(call synth_run,port_correlator,$(@D))
	@grep -E 'FLOW-04[0-2]' $(@D)/synth.log

$(TOP_BUILD)/synth.v: tools/synth.tcl $(TOP_SOURCES) $(TOP_SDC) constraints/burst_correlator/common.sdc $(wildcard $(PARTITION_LIB)) $(SYNTH_INPUTS)
	@mkdir -p $(@D)
	$(call synth_run,burst_correlator,$(@D))
	@grep -E 'FLOW-04[0-2]' $(@D)/synth.log
