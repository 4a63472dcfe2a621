# The 1.25 GHz speed grade (make ... GRADE=1250)
# Its sources are the RTL, bench and constraints with the late ECO's and the
# metal-only change's patches applied, in that order, as the metal-only
# change applies them, so that the grade carries the function that the
# 1.0625 GHz grade ships after both changes. The copy is made afresh each
# time, so that a patch never meets its own earlier result.

GRADE_1250_SRC = build/grade_1250/src

$(GRADE_1250_SRC)/patched: $(ECO_PATCHES) $(METAL_PATCHES) $(shell find $(ECO_COPIED) -type f)
	rm -rf $(GRADE_1250_SRC)
	mkdir -p $(GRADE_1250_SRC)
	cp -r $(ECO_COPIED) $(GRADE_1250_SRC)/
	for patch in $(ECO_PATCHES) $(METAL_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(GRADE_1250_SRC) < $$patch || exit 1; \
	done
	touch $@

.PHONY: grade-1250-src
grade-1250-src: $(GRADE_1250_SRC)/patched

# Function checks of the grade in CI: the lock, the design and the bench,
# which runs at the grade's period
.PHONY: function-port-1250 function-top-1250
function-port-1250: $(GRADE_1250_SRC)/patched
	$(SIGNOFF) run signoff/port_correlator_1250.toml --only lock,design,bench -j $(THREADS)

function-top-1250: $(GRADE_1250_SRC)/patched
	$(SIGNOFF) run signoff/burst_correlator_1250.toml --only lock,design,bench -j $(THREADS)

# Own checks of the grade (make grade-checks GRADE=1250)
# The simulations read the patched sources and run the bench at the grade's
# period. The layout checks read the grade's routed levels and final
# netlists, and flat timing the parasitics that sign-off extracts, so this
# runs after the grade's sign-off.
BENCH_PERIOD = $(if $(GRADE),+period_ns=0.800)

GRADE_LAYOUT = CHECK_PORT_DEF=$(PORT_BUILD)/11_finish.def \
  CHECK_TOP_DEF=$(TOP_BUILD)/11_finish.def \
  CHECK_PORT_NETLIST=$(PORT_BUILD)/views/port_correlator.v \
  CHECK_TOP_NETLIST=$(TOP_BUILD)/11_finish.v \
  FLAT_PORT_SPEF=build/signoff/port_correlator$(GRADE_SUFFIX)/parasitics/SS.spef \
  FLAT_TOP_SPEF=build/signoff/burst_correlator$(GRADE_SUFFIX)/parasitics/SS.spef

# The partition keeps the other grade's outline, pins and memory places, so
# its abstract is compared with the frozen partition's. The planted faults
# go into copies of the grade's own abstract and layout.
GRADE_ABSTRACT = FROZEN_LEF=build/port_correlator/views/port_correlator.lef \
  FROZEN_DEF=build/port_correlator/11_finish.def \
  ECO_LEF=$(PORT_BUILD)/views/port_correlator.lef ECO_DEF=$(PORT_BUILD)/11_finish.def \
  ABSTRACT_REFERENCE='1.0625 GHz' ABSTRACT_SUBJECT='1.25 GHz' ABSTRACT_BUILD=$(CHECKS_BUILD)/abstract
GRADE_ABSTRACT_FAULT = FROZEN_LEF=$(PORT_BUILD)/views/port_correlator.lef FROZEN_DEF=$(PORT_BUILD)/11_finish.def \
  ABSTRACT_REFERENCE='1.25 GHz' ABSTRACT_SUBJECT='planted copy' ABSTRACT_BUILD=$(CHECKS_BUILD)/abstract

GRADE_CHECKS = check-floorplan-port check-floorplan-top check-floorplan-fault check-spares-fault \
  check-reset-x check-reset-x-fault check-vt check-vt-fault check-channels check-channels-fault \
  check-scan check-scan-fault check-bumps check-bumps-fault \
  check-memory-gates check-memory-gates-fault check-assertions check-partition-probe check-depth8 check-gates-held-open \
  check-hold-buffers check-hold-buffers-port check-hold-buffers-fault check-flat check-flat-fault

# Every check runs, each in a make call of its own, and the target fails at
# the end if any one failed.
.PHONY: grade-checks
grade-checks: $(GRADE_1250_SRC)/patched
	@test "$(GRADE)" = 1250 || { echo "grade-checks runs on the 1.25 GHz grade: make grade-checks GRADE=1250"; exit 1; }
	failed=; \
	for check in $(GRADE_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check $(GRADE_LAYOUT) || failed="$$failed $$check"; \
	done; \
	echo "== check-abstract"; \
	$(MAKE) --no-print-directory check-abstract $(GRADE_ABSTRACT) || failed="$$failed check-abstract"; \
	echo "== check-abstract-fault"; \
	$(MAKE) --no-print-directory check-abstract-fault $(GRADE_ABSTRACT_FAULT) || failed="$$failed check-abstract-fault"; \
	if [ -n "$$failed" ]; then echo "GRADE CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "GRADE CHECKS PASS: $(words $(GRADE_CHECKS) check-abstract check-abstract-fault) targets"
