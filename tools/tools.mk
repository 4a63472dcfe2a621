# Tool commands of the flow; the rest of the build names only these variables
SYNTH    ?= gatesyn
PNR      ?= laypnr
SIM      ?= poppy
EQUIV    ?= eqcheck
OPENROAD ?= openroad
SIGNOFF  ?= signoff
TCLSH    ?= tclsh
THREADS  ?= 4

# A layout stage: one Tcl script, run to its end at a fixed thread count.
# Steps that only this router offers are sourced from the hooks folder.
# Synthesis and layout results depend on the thread count, so both run at
# one fixed count, whatever THREADS the caller gives.
BUILD_THREADS := 8
PNR_RUN   = $(PNR) -exit -threads $(BUILD_THREADS)
LAYOUT_HOOKS ?= tools/hooks
export LAYOUT_HOOKS

# Threshold flavours for synthesis; SLVT is added only where timing fails
SYNTH_VT ?= LVT RVT
export SYNTH_VT THREADS

# Slow-corner Liberty of the given flavours, with the SRAMs last
ASAP7_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM
slow_liberty = $(foreach vt,$(1),$(foreach group,INVBUF SIMPLE AO OA SEQ,$(wildcard $(ASAP7_LIB)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
  $(ASAP7_LIB)/fakeram_256x64.lib $(ASAP7_LIB)/fakeregfile_128x64.lib

include tools/synth.mk tools/equiv.mk tools/checks.mk
