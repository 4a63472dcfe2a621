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
PORT_PRE_TREE_SDC ?= $(wildcard constraints/port_correlator/func$(GRADE_SUFFIX)_pre_tree.sdc)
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
ci: function-top function-port check-assertions check-partition-probe check-depth8 check-gates-held-open $(CI_LAYOUT) \
  equiv-port early-port early-top function-port-1250 function-top-1250

# Every level from a clean checkout, outside CI. The top is synthesized
# again once the partition's views exist, so each step is its own make call.
# The layout's make include names its targets for the partition up to its
# views, for the top, and for the project's own checks.
SIGNOFF_PORT_LAYOUT ?= place-port abstract-port
SIGNOFF_TOP_LAYOUT ?= place-top
SIGNOFF_CHECKS ?= check-floorplan check-reset-x check-vt check-channels check-channels-fault check-scan check-bumps check-bumps-fault \
  check-memory-gates check-memory-gates-fault check-assertions check-partition-probe check-depth8 check-gates-held-open \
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

# make signoff runs in two phases, each with a pinned number of jobs and
# threads, so that a clean run fits a machine of 15 cores and 47 GB.
#
# Builds: two chains side by side, each stage at the layout's fixed thread
# count. The 1.0625 GHz chain builds the partition, its views, the top, the
# late ECO (from the frozen partition's routed database) and the metal-only
# change (from the late ECO's). The 1.25 GHz chain synthesizes the grade's
# partition from the patched sources meanwhile, and lays it out once the
# 1.0625 GHz floorplan, whose pins it copies, exists. A failed build stops
# the call.
#
# Steps: the eight sign-off runs, the own checks and the flat timing, at most
# SIGNOFF_PARALLEL at a time with SIGNOFF_THREADS threads each, the longest
# first. Flat timing reads the parasitics that a level's sign-off extracts,
# and the grade's own checks both of its levels', so those wait for their
# runs. Every step runs whatever another gave; each writes its log to
# build/steps/NAME.log and its exit status beside it, and the call fails at
# the end, naming each step that failed.
SIGNOFF_PARALLEL ?= 3
SIGNOFF_THREADS ?= 5
STEPS = build/steps

# $(1) step name, $(2) command; the step's status is read at the end
define signoff_step
	@mkdir -p $(STEPS); begin=$$(date +%s); echo "[$$(date +%T)] start $(1)"; \
	( $(2) ) > $(STEPS)/$(1).log 2>&1; code=$$?; echo $$code > $(STEPS)/$(1).status; \
	echo "[$$(date +%T)] end $(1): exit $$code after $$(( ($$(date +%s) - begin + 30) / 60 )) min"; \
	tail -n 3 $(STEPS)/$(1).log | sed 's/^/    /'
endef

SUBMAKE = $(MAKE) --no-print-directory -j1
STEP_MAKE = $(SUBMAKE) THREADS=$(SIGNOFF_THREADS)

.PHONY: signoff signoff-builds signoff-steps build-chain-a1 build-chain-a2 build-chain-b1 build-chain-b2
signoff:
	@rm -rf $(STEPS); mkdir -p $(STEPS)
	@echo "[$$(date +%T)] builds: two chains, $(BUILD_THREADS) threads a layout stage"
	$(MAKE) --no-print-directory -j2 signoff-builds
	@echo "[$$(date +%T)] steps: $(SIGNOFF_PARALLEL) at a time, $(SIGNOFF_THREADS) threads each"
	$(MAKE) --no-print-directory -j$(SIGNOFF_PARALLEL) signoff-steps
	@failed=""; \
	for status in $(STEPS)/*.status; do \
	  [ "$$(cat $$status)" = 0 ] || failed="$$failed $$(basename $$status .status)"; \
	done; \
	steps=$$(ls $(STEPS)/*.status | wc -l); \
	if [ "$$steps" -ne $(words $(SIGNOFF_STEPS)) ]; then \
	  echo "SIGNOFF STEPS FAIL: $$steps of $(words $(SIGNOFF_STEPS)) steps left a status"; exit 1; fi; \
	if [ -n "$$failed" ]; then echo "SIGNOFF STEPS FAIL:$$failed (logs in $(STEPS))"; exit 1; fi; \
	echo "[$$(date +%T)] SIGNOFF STEPS PASS: $$steps steps"

signoff-builds: build-chain-a2 build-chain-b2

build-chain-a1:
	$(SUBMAKE) synth-port
	$(SUBMAKE) build/port_correlator/1_floorplan.def

build-chain-a2: build-chain-a1
	$(SUBMAKE) $(SIGNOFF_PORT_LAYOUT)
	$(SUBMAKE) synth-top
	$(SUBMAKE) $(SIGNOFF_TOP_LAYOUT)
	$(SUBMAKE) eco
	$(SUBMAKE) metal

build-chain-b1:
	$(SUBMAKE) synth-port GRADE=1250

build-chain-b2: build-chain-a1 build-chain-b1
	$(SUBMAKE) $(SIGNOFF_PORT_LAYOUT) GRADE=1250
	$(SUBMAKE) synth-top GRADE=1250
	$(SUBMAKE) $(SIGNOFF_TOP_LAYOUT) GRADE=1250

# Steps. A top's sign-off reads its partition's own run (the partition's
# power and its verdict on the same GDS), so each top waits for its
# partition's run. Three at a time, a top taking about three times a
# partition: three partitions first, then two tops and the fourth
# partition, then the other two tops as slots free, and the own checks in
# the gaps. Order-only prerequisites hold that order. Each own check runs in
# its own make call, so that a failure leaves the rest of its group run.
# Flat timing reads the parasitics that both levels' runs extract, and the
# grade's own checks both of its levels', so those come last.
SIGNOFF_TOPS = $(filter burst_%,$(SIGNOFF_CONFIGS))
SIGNOFF_PORTS = $(filter port_%,$(SIGNOFF_CONFIGS))
OWN_SIM_CHECKS = $(filter check-reset-x check-scan check-assertions check-partition-probe check-depth8 check-gates-held-open,$(SIGNOFF_CHECKS))
OWN_LAYOUT_CHECKS = $(filter-out $(OWN_SIM_CHECKS),$(SIGNOFF_CHECKS)) check-abstract check-abstract-fault
SIGNOFF_STEPS = $(addprefix run-,$(SIGNOFF_PORTS) $(SIGNOFF_TOPS)) own-sim-checks own-layout-checks own-change-checks \
  own-check-flat own-check-flat-eco own-check-flat-metal own-grade-checks-1250

# $(1) make arguments common to the group, $(2) checks
define check_group
failed=""; for check in $(2); do echo "== $$check"; $(STEP_MAKE) $$check $(1) || failed="$$failed $$check"; done; \
  if [ -n "$$failed" ]; then echo "OWN CHECKS FAIL:$$failed"; exit 1; fi; echo "OWN CHECKS PASS: $(words $(2)) targets"
endef

.PHONY: $(SIGNOFF_STEPS)
signoff-steps: $(SIGNOFF_STEPS)

$(addprefix run-,$(SIGNOFF_CONFIGS)): run-%:
	$(call signoff_step,$@,$(SIGNOFF) run signoff/$*.toml $(SIGNOFF_RUN_FLAGS) -j $(SIGNOFF_THREADS))

run-burst_correlator: run-port_correlator
run-burst_correlator_eco: run-port_correlator_eco
run-burst_correlator_metal: run-port_correlator_metal
run-burst_correlator_1250: run-port_correlator_1250 | run-port_correlator_metal
run-port_correlator_metal: | run-port_correlator
own-sim-checks own-layout-checks own-change-checks: | run-burst_correlator run-burst_correlator_eco

own-sim-checks:
	$(call signoff_step,$@,$(call check_group,$(FINAL_LAYOUT),$(OWN_SIM_CHECKS)))

own-layout-checks:
	$(call signoff_step,$@,$(call check_group,$(FINAL_LAYOUT),$(OWN_LAYOUT_CHECKS)))

# The changes keep the abstract, the memory gates and the metal layers
own-change-checks:
	$(call signoff_step,$@,failed=""; \
	  $(STEP_MAKE) check-abstract $(METAL_ABSTRACT) || failed="$$failed check-abstract(metal)"; \
	  $(STEP_MAKE) check-memory-gates CHECK_PORT_DEF=build/eco/port_correlator_eco.def MEMORY_GATES_BUILD=build/checks/memory_gates_eco \
	    || failed="$$failed check-memory-gates(eco)"; \
	  $(STEP_MAKE) check-memory-gates CHECK_PORT_DEF=build/metal/port_correlator_metal.def MEMORY_GATES_BUILD=build/checks/memory_gates_metal \
	    || failed="$$failed check-memory-gates(metal)"; \
	  for check in $(SIGNOFF_METAL_CHECKS); do $(STEP_MAKE) $$check || failed="$$failed $$check"; done; \
	  if [ -n "$$failed" ]; then echo "OWN CHECKS FAIL:$$failed"; exit 1; fi; echo "OWN CHECKS PASS: $(words check-abstract check-memory-gates check-memory-gates $(SIGNOFF_METAL_CHECKS)) targets")

own-check-flat: run-port_correlator run-burst_correlator
	$(call signoff_step,$@,$(STEP_MAKE) check-flat $(FINAL_LAYOUT))

own-check-flat-eco: run-port_correlator_eco run-burst_correlator_eco
	$(call signoff_step,$@,$(STEP_MAKE) check-flat $(FINAL_LAYOUT) $(ECO_FLAT))

own-check-flat-metal: run-port_correlator_metal run-burst_correlator_metal
	$(call signoff_step,$@,$(STEP_MAKE) check-flat $(FINAL_LAYOUT) $(METAL_FLAT))

own-grade-checks-1250: run-port_correlator_1250 run-burst_correlator_1250
	$(call signoff_step,$@,$(STEP_MAKE) grade-checks GRADE=1250)

clean:
	rm -rf $(addprefix build/,$(LEVELS) $(addsuffix _1250,$(LEVELS)) grade_1250 signoff eco metal)
