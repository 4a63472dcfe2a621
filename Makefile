# Build, checks and sign-off of both levels. Tools are named in tools/.

SHELL := /bin/bash
.SECONDEXPANSION:
.DEFAULT_GOAL := ci

# Speed grade: empty for the 1.0625 GHz grade, 1250 for the 1.25 GHz grade.
# The grade chooses the build folders, the constraints and the sources; the
# 1.25 GHz grade is synthesized from the RTL with the late ECO's and the
# metal-only change's patches (flow/grade.mk).
GRADE ?=
GRADE_SUFFIX = $(if $(GRADE),_$(GRADE))
PORT_BUILD ?= build/port_correlator$(GRADE_SUFFIX)
TOP_BUILD ?= build/burst_correlator$(GRADE_SUFFIX)
PORT_SDC ?= constraints/port_correlator/func$(GRADE_SUFFIX).sdc
TOP_SDC ?= constraints/burst_correlator/func$(GRADE_SUFFIX).sdc
SYNTH_SRC ?= $(if $(GRADE),build/grade$(GRADE_SUFFIX)/src,.)
export GRADE

include tools/tools.mk
-include flow/layout.mk
-include eco/eco.mk
-include eco/metal.mk
-include flow/handoff.mk
-include formal/formal.mk
-include flow/grade.mk

LEVELS = port_correlator burst_correlator

.PHONY: synth-port synth-top function-port function-top early-port early-top ci signoff clean
synth-port: $(PORT_BUILD)/synth.v
synth-top: $(TOP_BUILD)/synth.v

# Function checks of CI: the bench passes, so mutants and coverage run too.
# The mutant runs dominate CI's time, so they get more jobs than a layout run.
CI_CHECKS ?= lock,design,bench,coverage,mutants
SIGNOFF_JOBS ?= 8

function-port:
	$(SIGNOFF) run signoff/port_correlator.toml --only $(CI_CHECKS) -j $(SIGNOFF_JOBS)

function-top:
	$(SIGNOFF) run signoff/burst_correlator.toml --only $(CI_CHECKS) -j $(SIGNOFF_JOBS)

# Constraints and taps before routing: the partition on its placed layout
# once the layout's make include names one, the top on its netlist.
EARLY_port_correlator ?= build/port_correlator/synth.v
EARLY_burst_correlator ?= build/burst_correlator/synth.v

early-port: $$(EARLY_port_correlator)
	$(SIGNOFF) run signoff/port_correlator.toml --early $< -j $(THREADS)

early-top: $$(EARLY_burst_correlator)
	$(SIGNOFF) run signoff/burst_correlator.toml --early $< -j $(THREADS)

# CI_LAYOUT names the layout's targets for CI: the partition through global
# placement and the floorplan check. The lock, design and bench of the
# 1.25 GHz grade's two configurations come last, so that a failure there
# still leaves every step of the 1.0625 GHz grade run. CI runs two targets
# at a time, and the top's mutants, the longest, start first.
ci: function-top function-port check-assertions check-gates-held-open $(CI_LAYOUT) equiv-port early-port early-top \
  function-port-1250 function-top-1250

# Every level from a clean checkout, outside CI. The top is synthesized
# again once the partition's views exist, so each step is its own make call.
# The layout's make include names its targets for the partition up to its
# views, for the top, and for the project's own checks.
SIGNOFF_PORT_LAYOUT ?= place-port abstract-port
SIGNOFF_TOP_LAYOUT ?= place-top
SIGNOFF_CHECKS ?= check-floorplan check-reset-x check-vt check-channels check-channels-fault check-scan check-bumps check-bumps-fault \
  check-memory-gates check-memory-gates-fault check-assertions check-gates-held-open \
  check-hold-buffers check-hold-buffers-port check-hold-buffers-fault
SIGNOFF_METAL_CHECKS ?= metal-lef-check check-metal-layers check-metal-layers-fault

# The own checks read the routed layouts and the final netlists. Flat
# timing reads the top's parasitics as sign-off extracts them, so it runs
# after the top's sign-off.
FINAL_LAYOUT = CHECK_PORT_DEF=build/port_correlator/11_finish.def \
  CHECK_TOP_DEF=build/burst_correlator/11_finish.def \
  CHECK_PORT_NETLIST=build/port_correlator/views/port_correlator.v \
  CHECK_TOP_NETLIST=build/burst_correlator/11_finish.v \
  FLAT_PORT_SPEF=build/signoff/port_correlator/parasitics/SS.spef \
  FLAT_TOP_SPEF=build/signoff/burst_correlator/parasitics/SS.spef

# Flat timing with the ECO partition's netlist and parasitics in all eight
# copies, beside the frozen design's
ECO_FLAT = CHECK_PORT_NETLIST=build/eco/port_correlator_eco.v \
  FLAT_PORT_SPEF=build/signoff/port_correlator_eco/parasitics/SS.spef \
  FLAT_TOP_SPEF=build/signoff/burst_correlator_eco/parasitics/SS.spef \
  FLAT_BUILD=build/checks/flat_eco

# And with the metal-only partition
METAL_FLAT = CHECK_PORT_NETLIST=build/metal/port_correlator_metal.v \
  FLAT_PORT_SPEF=build/signoff/port_correlator_metal/parasitics/SS.spef \
  FLAT_TOP_SPEF=build/signoff/burst_correlator_metal/parasitics/SS.spef \
  FLAT_BUILD=build/checks/flat_metal

# The metal-only partition keeps the abstract and the macros' places too.
METAL_ABSTRACT = ECO_LEF=build/metal/views/port_correlator.lef ECO_DEF=build/metal/port_correlator_metal.def \
  ABSTRACT_BUILD=build/checks/abstract_metal

SIGNOFF_CONFIGS = port_correlator burst_correlator port_correlator_eco burst_correlator_eco \
  port_correlator_metal burst_correlator_metal port_correlator_1250 burst_correlator_1250

# --record writes runs/signoff.csv from these runs, and --release judges
# the release bars instead (the two do not go together).
SIGNOFF_RUN_FLAGS ?=

# Every step runs, and the target fails if any of them failed. The late
# ECO starts from the frozen partition's routed database, the metal-only
# change from the late ECO's, and the tops with either keep the frozen top's
# layout. The 1.25 GHz grade is built afresh from the patched sources in
# its own folders, and its own checks run once its sign-off has extracted
# both levels.
signoff:
	$(MAKE) synth-port
	$(MAKE) $(SIGNOFF_PORT_LAYOUT)
	$(MAKE) synth-top
	$(MAKE) $(SIGNOFF_TOP_LAYOUT)
	$(MAKE) eco
	$(MAKE) metal
	$(MAKE) synth-port GRADE=1250
	$(MAKE) $(SIGNOFF_PORT_LAYOUT) GRADE=1250
	$(MAKE) synth-top GRADE=1250
	$(MAKE) $(SIGNOFF_TOP_LAYOUT) GRADE=1250
	status=0; \
	$(MAKE) $(SIGNOFF_CHECKS) check-abstract check-abstract-fault $(FINAL_LAYOUT) || status=1; \
	$(MAKE) check-abstract $(METAL_ABSTRACT) || status=1; \
	$(MAKE) check-memory-gates CHECK_PORT_DEF=build/eco/port_correlator_eco.def MEMORY_GATES_BUILD=build/checks/memory_gates_eco || status=1; \
	$(MAKE) check-memory-gates CHECK_PORT_DEF=build/metal/port_correlator_metal.def MEMORY_GATES_BUILD=build/checks/memory_gates_metal || status=1; \
	$(MAKE) $(SIGNOFF_METAL_CHECKS) || status=1; \
	for config in $(SIGNOFF_CONFIGS); do \
	  $(SIGNOFF) run signoff/$$config.toml $(SIGNOFF_RUN_FLAGS) -j $(THREADS) || status=1; \
	done; \
	$(MAKE) check-flat $(FINAL_LAYOUT) || status=1; \
	$(MAKE) check-flat $(FINAL_LAYOUT) $(ECO_FLAT) || status=1; \
	$(MAKE) check-flat $(FINAL_LAYOUT) $(METAL_FLAT) || status=1; \
	$(MAKE) grade-checks GRADE=1250 || status=1; \
	exit $$status

clean:
	rm -rf $(addprefix build/,$(LEVELS) $(addsuffix _1250,$(LEVELS)) grade_1250 signoff eco metal)
