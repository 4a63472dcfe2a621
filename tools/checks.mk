# The project's own checks beside sign-off, each with a planted fault it must fail on

CHECKS_BUILD = build/checks$(GRADE_SUFFIX)
OPENROAD_CHECK = $(OPENROAD) -exit -no_splash -threads $(THREADS)
OPENROAD_QUIET = grep -v -E '^\[(INFO|WARNING)'

# Sources of the RTL checks: the checkout, or the grade's patched copy
CHECK_SRC = $(if $(GRADE),$(SYNTH_SRC)/)

# Four-state reset check. RESET_X_FILES is the RTL by default. A netlist run
# names the netlist and the kit's cell models there, with -nospecify in
# RESET_X_OPTIONS.
RESET_X_RTL = $(wildcard $(addprefix $(CHECK_SRC),rtl/common/*.sv rtl/port/*.sv rtl/top/*.sv sim/models/*.v))
RESET_X_FILES ?= $(RESET_X_RTL)
RESET_X_OPTIONS ?=
RESET_X_BENCH = tests/reset_xcheck/reset_xcheck_tb.sv
RESET_X_RUN = $(SIM) sim $(RESET_X_OPTIONS) --top reset_xcheck_tb --threads $(THREADS)

.PHONY: check-reset-x check-reset-x-fault
check-reset-x: $(RESET_X_FILES) $(RESET_X_BENCH)
	@mkdir -p $(CHECKS_BUILD)/reset_x
	$(RESET_X_RUN) $(RESET_X_FILES) $(RESET_X_BENCH) > $(CHECKS_BUILD)/reset_x/sim.log 2>&1; \
	  status=$$?; grep -E '^(ERROR|reset X check|RESET XCHECK)' $(CHECKS_BUILD)/reset_x/sim.log; \
	  if [ $$status -ne 0 ] || ! grep -qx 'RESET XCHECK PASS' $(CHECKS_BUILD)/reset_x/sim.log; then \
	    echo "four-state reset check failed (exit $$status), see $(CHECKS_BUILD)/reset_x/sim.log"; exit 1; fi

# The frame output flags lose their reset, so frame_sop, frame_eop and
# frame_error stay unknown after reset while frame_valid is low.
check-reset-x-fault: $(RESET_X_RTL) $(RESET_X_BENCH)
	@mkdir -p $(CHECKS_BUILD)/reset_x_fault
	sed -E "/^ +out_flags +<= '0;/d" $(CHECK_SRC)rtl/top/frame_out.sv > $(CHECKS_BUILD)/reset_x_fault/frame_out.sv
	if cmp -s $(CHECK_SRC)rtl/top/frame_out.sv $(CHECKS_BUILD)/reset_x_fault/frame_out.sv; then \
	  echo "the fault was not planted: frame_out.sv has no out_flags reset"; exit 1; fi
	if $(RESET_X_RUN) $(filter-out $(CHECK_SRC)rtl/top/frame_out.sv,$(RESET_X_RTL)) $(CHECKS_BUILD)/reset_x_fault/frame_out.sv \
	  $(RESET_X_BENCH) > $(CHECKS_BUILD)/reset_x_fault/sim.log 2>&1; then \
	  echo "four-state reset check passed a top whose frame flags have no reset"; exit 1; fi
	grep -m 3 -E 'frame_(sop|eop|error) is x+ after reset' $(CHECKS_BUILD)/reset_x_fault/sim.log
	grep -E '^RESET XCHECK FAIL' $(CHECKS_BUILD)/reset_x_fault/sim.log

# Layouts that the SLVT and channel checks read. The layout's make include
# may point them at later stages, and the SLVT check also takes netlists.
CHECK_PORT_DEF ?= $(PORT_BUILD)/7_detail_place.def
CHECK_TOP_DEF ?= $(TOP_BUILD)/7_detail_place.def
CHECK_PORT_LEF ?= $(PORT_BUILD)/views/port_correlator.lef

.PHONY: check-vt check-vt-port check-vt-fault
check-vt: $(CHECK_TOP_DEF) $(CHECK_PORT_DEF) $(CHECK_PORT_LEF) scripts/check_vt_share.tcl
	@mkdir -p $(CHECKS_BUILD)
	VT_DESIGN=$(CHECK_TOP_DEF) VT_DESIGN_TOP=burst_correlator VT_PARTITION=$(CHECK_PORT_DEF) VT_LEFS=$(CHECK_PORT_LEF) \
	  $(OPENROAD_CHECK) scripts/check_vt_share.tcl > $(CHECKS_BUILD)/vt.log 2>&1; \
	  status=$$?; $(OPENROAD_QUIET) $(CHECKS_BUILD)/vt.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^pass: SLVT' $(CHECKS_BUILD)/vt.log; then \
	    echo "SLVT check failed (exit $$status), see $(CHECKS_BUILD)/vt.log"; exit 1; fi

check-vt-port: $(CHECK_PORT_DEF) scripts/check_vt_share.tcl
	@mkdir -p $(CHECKS_BUILD)
	VT_DESIGN=$(CHECK_PORT_DEF) VT_DESIGN_TOP=port_correlator $(OPENROAD_CHECK) scripts/check_vt_share.tcl > $(CHECKS_BUILD)/vt_port.log 2>&1; \
	  status=$$?; $(OPENROAD_QUIET) $(CHECKS_BUILD)/vt_port.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^pass: SLVT' $(CHECKS_BUILD)/vt_port.log; then \
	    echo "SLVT check failed (exit $$status), see $(CHECKS_BUILD)/vt_port.log"; exit 1; fi

# Every RVT cell of the partition turned into its SLVT twin
check-vt-fault: $(CHECK_PORT_DEF) scripts/check_vt_share.tcl
	@mkdir -p $(CHECKS_BUILD)/vt_fault
	sed -E 's/^( +- [^ ]+ [^ ]+_ASAP7_75t)_R /\1_SL /' $< > $(CHECKS_BUILD)/vt_fault/all_slvt.def
	if ! grep -q -E '^ +- [^ ]+ [^ ]+_ASAP7_75t_SL ' $(CHECKS_BUILD)/vt_fault/all_slvt.def \
	  || grep -q -E '^ +- [^ ]+ [^ ]+_ASAP7_75t_R ' $(CHECKS_BUILD)/vt_fault/all_slvt.def; then \
	  echo "the fault was not planted: RVT cells remain"; exit 1; fi
	if VT_DESIGN=$(CHECKS_BUILD)/vt_fault/all_slvt.def $(OPENROAD_CHECK) scripts/check_vt_share.tcl \
	  > $(CHECKS_BUILD)/vt_fault/vt.log 2>&1; then \
	  echo "SLVT check passed a partition of SLVT cells only"; exit 1; fi
	grep -E '^FAIL: SLVT is' $(CHECKS_BUILD)/vt_fault/vt.log

.PHONY: check-channels check-channels-fault
check-channels: $(CHECK_TOP_DEF) $(CHECK_PORT_LEF) scripts/check_channels.tcl
	@mkdir -p $(CHECKS_BUILD)
	CHANNEL_DEF=$(CHECK_TOP_DEF) CHANNEL_LEFS=$(CHECK_PORT_LEF) \
	  $(OPENROAD_CHECK) scripts/check_channels.tcl > $(CHECKS_BUILD)/channels.log 2>&1; \
	  status=$$?; $(OPENROAD_QUIET) $(CHECKS_BUILD)/channels.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^pass: 8 partitions' $(CHECKS_BUILD)/channels.log; then \
	    echo "channel check failed (exit $$status), see $(CHECKS_BUILD)/channels.log"; exit 1; fi

# Small tops of the project's own: one good, one with a wide channel and a
# cell in another, one with a broken row.
CHANNEL_CASES = tests/cases/channels
CHANNEL_CASE_RUN = CHANNEL_LEFS=$(CHANNEL_CASES)/port_correlator.lef $(OPENROAD_CHECK) scripts/check_channels.tcl

check-channels-fault: scripts/check_channels.tcl $(wildcard $(CHANNEL_CASES)/*)
	@mkdir -p $(CHECKS_BUILD)/channels_fault
	CHANNEL_DEF=$(CHANNEL_CASES)/good.def $(CHANNEL_CASE_RUN) > $(CHECKS_BUILD)/channels_fault/good.log 2>&1 \
	  || { $(OPENROAD_QUIET) $(CHECKS_BUILD)/channels_fault/good.log; echo "channel check failed the good case"; exit 1; }
	grep '^pass: ' $(CHECKS_BUILD)/channels_fault/good.log
	for bad in wide_channel broken_row; do \
	  if CHANNEL_DEF=$(CHANNEL_CASES)/$$bad.def $(CHANNEL_CASE_RUN) > $(CHECKS_BUILD)/channels_fault/$$bad.log 2>&1; then \
	    echo "channel check passed $$bad.def"; exit 1; fi; \
	done
	grep -x 'FAIL: channel between u_port3 and u_port4 is 13.928 um, over 12.0 um' $(CHECKS_BUILD)/channels_fault/wide_channel.log
	grep -x 'FAIL: channel between u_port1 and u_port2 holds 1 cell: u_channel_buffer' $(CHECKS_BUILD)/channels_fault/wide_channel.log
	grep -x 'FAIL: the partitions stand in more than one orientation: MY R0' $(CHECKS_BUILD)/channels_fault/broken_row.log
	grep -E '^FAIL: the partitions stand in more than one row' $(CHECKS_BUILD)/channels_fault/broken_row.log
	grep -x 'FAIL: u_port7 stands 14.040 um above the die.s south edge, expected 8.64 um' $(CHECKS_BUILD)/channels_fault/broken_row.log
	grep -E '^FAIL: the partitions stand in the order .* u_port6 u_port5 ' $(CHECKS_BUILD)/channels_fault/broken_row.log

# Netlists of both levels for the scan simulation and flat timing, written
# from the layouts above. Point them at the final netlists once routing
# writes them.
CHECK_NETLISTS = $(CHECKS_BUILD)/netlists
CHECK_PORT_NETLIST ?= $(CHECK_NETLISTS)/port_correlator.v
CHECK_TOP_NETLIST ?= $(CHECK_NETLISTS)/burst_correlator.v

$(CHECK_NETLISTS)/port_correlator.v: $(CHECK_PORT_DEF) scripts/write_netlist.tcl
	@mkdir -p $(CHECK_NETLISTS)
	NETLIST_DEF=$< NETLIST_OUT=$@ $(OPENROAD_CHECK) scripts/write_netlist.tcl > $(CHECK_NETLISTS)/port_correlator.log 2>&1 \
	  || { tail -5 $(CHECK_NETLISTS)/port_correlator.log; exit 1; }

$(CHECK_NETLISTS)/burst_correlator.v: $(CHECK_TOP_DEF) $(CHECK_PORT_LEF) scripts/write_netlist.tcl
	@mkdir -p $(CHECK_NETLISTS)
	NETLIST_DEF=$< NETLIST_LEFS=$(CHECK_PORT_LEF) NETLIST_OUT=$@ $(OPENROAD_CHECK) scripts/write_netlist.tcl \
	  > $(CHECK_NETLISTS)/burst_correlator.log 2>&1 || { tail -5 $(CHECK_NETLISTS)/burst_correlator.log; exit 1; }

# Scan shift simulation of every chain. The cell models are read from the
# kit's Liberty, whose functions do not depend on the corner. The clock
# gate and the memories have models of the project's own.
SCAN_BUILD = $(CHECKS_BUILD)/scan
YOSYS ?= yosys
SCAN_CELL_LIBERTY = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,\
  $(firstword $(wildcard $(ASAP7_LIB)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))))
SCAN_MODELS = $(SCAN_BUILD)/cells.v sim/models/ICGx1_ASAP7_75t_R.v sim/models/ICGx1_ASAP7_75t_L.v sim/models/fakeram_256x64.v \
  sim/models/fakeregfile_128x64.v
SCAN_BENCH = tests/scan_shift/scan_shift_tb.sv
SCAN_RUN = $(SIM) sim --timescale 1ns/1ps --top scan_shift_tb --threads $(THREADS)

$(SCAN_BUILD)/cells.v:
	@mkdir -p $(SCAN_BUILD)
	test $(words $(SCAN_CELL_LIBERTY)) -eq 15 || { echo "the kit's SS Liberty files were not all found"; exit 1; }
	$(YOSYS) -q -p "$(foreach lib,$(SCAN_CELL_LIBERTY),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@"

# Chain lengths and polarity as the stitched netlists give them
$(SCAN_BUILD)/chains_top.f: scripts/scan_chains.tcl $(CHECK_PORT_NETLIST) $(CHECK_TOP_NETLIST)
	@mkdir -p $(SCAN_BUILD)
	$(TCLSH) scripts/scan_chains.tcl $@ $(CHECK_PORT_NETLIST) $(CHECK_TOP_NETLIST) > $(SCAN_BUILD)/chains_top.log 2>&1 \
	  || { cat $(SCAN_BUILD)/chains_top.log; exit 1; }

$(SCAN_BUILD)/chains_port.f: scripts/scan_chains.tcl $(CHECK_PORT_NETLIST)
	@mkdir -p $(SCAN_BUILD)
	$(TCLSH) scripts/scan_chains.tcl $@ $(CHECK_PORT_NETLIST) > $(SCAN_BUILD)/chains_port.log 2>&1 \
	  || { cat $(SCAN_BUILD)/chains_port.log; exit 1; }

# $(1) log, $(2) what failed
scan_verdict = status=$$?; grep -E '^(FAIL|SCAN SHIFT)|SCAN SHIFT FAIL' $(1); \
  if [ $$status -ne 0 ] || ! grep -q '^SCAN SHIFT PASS' $(1); then \
    echo "scan shift check failed on $(2) (exit $$status), see $(1)"; exit 1; fi

.PHONY: check-scan check-scan-port check-scan-fault
check-scan: $(SCAN_MODELS) $(SCAN_BUILD)/chains_top.f $(CHECK_PORT_NETLIST) $(CHECK_TOP_NETLIST) $(SCAN_BENCH)
	$(SCAN_RUN) -DSCAN_TOP $(SCAN_MODELS) $(CHECK_PORT_NETLIST) $(CHECK_TOP_NETLIST) $(SCAN_BENCH) \
	  -f $(SCAN_BUILD)/chains_top.f > $(SCAN_BUILD)/top.log 2>&1; \
	  $(call scan_verdict,$(SCAN_BUILD)/top.log,burst_correlator)

check-scan-port: $(SCAN_MODELS) $(SCAN_BUILD)/chains_port.f $(CHECK_PORT_NETLIST) $(SCAN_BENCH)
	$(SCAN_RUN) $(SCAN_MODELS) $(CHECK_PORT_NETLIST) $(SCAN_BENCH) \
	  -f $(SCAN_BUILD)/chains_port.f > $(SCAN_BUILD)/port.log 2>&1; \
	  $(call scan_verdict,$(SCAN_BUILD)/port.log,port_correlator)

# A copy of the partition in which the second flop of chain 1 takes the
# first one's scan input, so that the chain skips a flop, and the first
# flop of chain 2 has its scan input tied low. The top is then simulated
# with that copy in all eight places, against the lengths of the real one.
check-scan-fault: $(SCAN_MODELS) $(SCAN_BUILD)/chains_top.f $(CHECK_PORT_NETLIST) $(CHECK_TOP_NETLIST) $(SCAN_BENCH) \
  tests/scan_shift/plant_fault.tcl
	@mkdir -p $(SCAN_BUILD)/fault
	$(TCLSH) tests/scan_shift/plant_fault.tcl $(SCAN_BUILD)/chains_top.stages $(CHECK_PORT_NETLIST) \
	  $(SCAN_BUILD)/fault/port_correlator.v
	if $(SCAN_RUN) -DSCAN_TOP $(SCAN_MODELS) $(SCAN_BUILD)/fault/port_correlator.v $(CHECK_TOP_NETLIST) $(SCAN_BENCH) \
	  -f $(SCAN_BUILD)/chains_top.f > $(SCAN_BUILD)/fault/top.log 2>&1; then \
	  echo "scan shift check passed a partition with a skipped flop and a tied scan input"; exit 1; fi
	test $$(grep -c -E '^FAIL: chain ([0-9]+): scan_out\[\1\] follows scan_in\[\1\] after [0-9]+ flops' $(SCAN_BUILD)/fault/top.log) -eq 8
	test $$(grep -c -E '^FAIL: chain ([0-9]+): scan_out\[\1\] is stuck at [01]' $(SCAN_BUILD)/fault/top.log) -eq 8
	grep -E '^FAIL: chain [12]:|SCAN SHIFT FAIL' $(SCAN_BUILD)/fault/top.log
	if $(TCLSH) scripts/scan_chains.tcl $(SCAN_BUILD)/fault/chains_port.f $(SCAN_BUILD)/fault/port_correlator.v \
	  > $(SCAN_BUILD)/fault/chains_port.log 2>&1; then \
	  echo "chain tracing passed a partition whose chain 1 forks"; exit 1; fi
	grep -E '^FAIL: the chain from scan_in\[1\] forks' $(SCAN_BUILD)/fault/chains_port.log

# Flat timing of both levels, one session for each mode and corner. The
# router's timer takes seconds where OpenROAD takes minutes; FLAT_TIMER
# may name either. Without both SPEF files the wires are ideal, and a
# session can then fail but never pass. Each session reads its mode's SDC
# of the grade.
FLAT_BUILD = $(CHECKS_BUILD)/flat
FLAT_TIMER ?= $(PNR_RUN)
FLAT_PORT_SPEF ?=
FLAT_TOP_SPEF ?=
FLAT_ARRIVAL ?= $(if $(FLAT_TOP_SPEF),1,0)
FLAT_SESSIONS = func:SS func:FF shift:SS shift:FF
FLAT_ENV = FLAT_PORT_NETLIST=$(CHECK_PORT_NETLIST) FLAT_TOP_NETLIST=$(CHECK_TOP_NETLIST) \
  FLAT_PORT_SPEF=$(FLAT_PORT_SPEF) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_ARRIVAL=$(FLAT_ARRIVAL)
FLAT_HEADER = printf '%-6s %-6s %10s %12s %10s %12s  %-10s %s\n' mode corner 'setup WNS' 'setup TNS' 'hold WNS' 'hold TNS' parasitics result

.PHONY: check-flat check-flat-fault
check-flat: scripts/flat_timing.tcl $(CHECK_PORT_NETLIST) $(CHECK_TOP_NETLIST)
	@mkdir -p $(FLAT_BUILD)
	rm -f $(FLAT_BUILD)/*.row
	failed=0; for session in $(FLAT_SESSIONS); do \
	  mode=$${session%:*}; corner=$${session#*:}; \
	  $(FLAT_ENV) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_SDC=constraints/burst_correlator/$${mode}$(GRADE_SUFFIX).sdc \
	    FLAT_REPORTS=$(FLAT_BUILD) $(FLAT_TIMER) scripts/flat_timing.tcl \
	    > $(FLAT_BUILD)/$$mode.$$corner.log 2>&1 || failed=1; \
	  grep -E '^(FAIL|FLAT TIMING)|^Error' $(FLAT_BUILD)/$$mode.$$corner.log; \
	done; \
	{ $(FLAT_HEADER); cat $(FLAT_BUILD)/*.row; } > $(FLAT_BUILD)/summary.txt; cat $(FLAT_BUILD)/summary.txt; \
	if [ $$failed -ne 0 ] || [ $$(grep -c ' pass$$' $(FLAT_BUILD)/summary.txt) -ne 4 ]; then \
	  echo "flat timing did not pass in every mode and corner, see $(FLAT_BUILD)"; exit 1; fi

# The functional SDC with the core clock cut to 500 ps must fail on setup.
check-flat-fault: scripts/flat_timing.tcl $(CHECK_PORT_NETLIST) $(CHECK_TOP_NETLIST)
	@mkdir -p $(FLAT_BUILD)/fault
	cp constraints/burst_correlator/common.sdc $(FLAT_BUILD)/fault/
	sed -E 's/^(create_clock -name clk -period) [0-9]+ /\1 500 /' $(TOP_SDC) > $(FLAT_BUILD)/fault/func.sdc
	grep -q '^create_clock -name clk -period 500 ' $(FLAT_BUILD)/fault/func.sdc || { echo "the fault was not planted"; exit 1; }
	if $(FLAT_ENV) FLAT_MODE=func FLAT_CORNER=SS FLAT_SDC=$(FLAT_BUILD)/fault/func.sdc FLAT_REPORTS=$(FLAT_BUILD)/fault \
	  $(FLAT_TIMER) scripts/flat_timing.tcl > $(FLAT_BUILD)/fault/func.SS.log 2>&1; then \
	  echo "flat timing passed a 500 ps core clock"; exit 1; fi
	grep -E '^FAIL: setup WNS is -[0-9.]+ ps' $(FLAT_BUILD)/fault/func.SS.log
	grep -E '^FLAT TIMING FAIL' $(FLAT_BUILD)/fault/func.SS.log

# Hold buffer count of the routed layouts, with the stage DEFs beside
# each to show which stage added each cell. The layouts have variables of
# their own, because CHECK_TOP_DEF and CHECK_PORT_DEF default to the
# placed stage, which has no hold buffers. The partition's limit only
# reports, and stops the target only if its repair runs away.
HOLD_BUILD = $(CHECKS_BUILD)/hold
HOLD_COUNT = $(OPENROAD_CHECK) scripts/count_hold_buffers.tcl
HOLD_TOP_DEF ?= $(TOP_BUILD)/11_finish.def
HOLD_PORT_DEF ?= $(PORT_BUILD)/11_finish.def
HOLD_STAGE_NAMES = 8_clock_tree 9_global_route 10_detail_route
HOLD_TOP_STAGES ?= $(foreach stage,$(HOLD_STAGE_NAMES),$(dir $(HOLD_TOP_DEF))$(stage).def)
HOLD_PORT_STAGES ?= $(foreach stage,$(HOLD_STAGE_NAMES),$(dir $(HOLD_PORT_DEF))$(stage).def)
HOLD_BUFFER_MAX ?= 1000
HOLD_BUFFER_PORT_MAX ?= 2000

# $(1) log, $(2) level
hold_verdict = status=$$?; $(OPENROAD_QUIET) $(1); \
  if [ $$status -ne 0 ] || ! grep -q -E '^hold buffers: [0-9]+ \(limit [0-9]+\)$$' $(1) || ! grep -q '^pass: ' $(1); then \
    echo "hold buffer count failed on $(2) (exit $$status), see $(1)"; exit 1; fi

.PHONY: check-hold-buffers check-hold-buffers-port check-hold-buffers-fault
check-hold-buffers: $(HOLD_TOP_DEF) $(HOLD_TOP_STAGES) $(CHECK_PORT_LEF) scripts/count_hold_buffers.tcl
	@mkdir -p $(HOLD_BUILD)
	HOLD_DEF=$(HOLD_TOP_DEF) HOLD_LEFS=$(CHECK_PORT_LEF) HOLD_STAGES="$(HOLD_TOP_STAGES)" HOLD_LIMIT=$(HOLD_BUFFER_MAX) \
	  $(HOLD_COUNT) > $(HOLD_BUILD)/top.log 2>&1; \
	  $(call hold_verdict,$(HOLD_BUILD)/top.log,burst_correlator)

check-hold-buffers-port: $(HOLD_PORT_DEF) $(HOLD_PORT_STAGES) scripts/count_hold_buffers.tcl
	@mkdir -p $(HOLD_BUILD)
	HOLD_DEF=$(HOLD_PORT_DEF) HOLD_STAGES="$(HOLD_PORT_STAGES)" HOLD_LIMIT=$(HOLD_BUFFER_PORT_MAX) \
	  $(HOLD_COUNT) > $(HOLD_BUILD)/port.log 2>&1; \
	  $(call hold_verdict,$(HOLD_BUILD)/port.log,port_correlator)

# A copy of the partition with three cells planted in front of one
# register's D pin, two of them delay cells and one of those without the
# hold prefix, is counted against a limit of the partition's own count.
# Then the partition is counted with its clock tree stage DEF cut short
# inside its components.
HOLD_FAULT_STAGE = $(dir $(HOLD_PORT_DEF))8_clock_tree.def

check-hold-buffers-fault: $(HOLD_PORT_DEF) $(HOLD_FAULT_STAGE) scripts/count_hold_buffers.tcl
	@mkdir -p $(HOLD_BUILD)/fault
	HOLD_DEF=$< HOLD_LIMIT=$(HOLD_BUFFER_PORT_MAX) $(HOLD_COUNT) > $(HOLD_BUILD)/fault/partition.log 2>&1 \
	  || { $(OPENROAD_QUIET) $(HOLD_BUILD)/fault/partition.log; echo "hold buffer count failed on the partition itself"; exit 1; }
	HOLD_DEF=$< HOLD_PLANT_DEF=$(HOLD_BUILD)/fault/planted.def $(HOLD_COUNT) > $(HOLD_BUILD)/fault/plant.log 2>&1 \
	  || { $(OPENROAD_QUIET) $(HOLD_BUILD)/fault/plant.log; echo "the fault was not planted"; exit 1; }
	grep '^planted 3 cells before ' $(HOLD_BUILD)/fault/plant.log
	count=$$(sed -n -E 's/^hold buffers: ([0-9]+) \(limit [0-9]+\)$$/\1/p' $(HOLD_BUILD)/fault/partition.log); \
	  test -n "$$count" || { echo "no count line in $(HOLD_BUILD)/fault/partition.log"; exit 1; }; \
	  if HOLD_DEF=$(HOLD_BUILD)/fault/planted.def HOLD_LIMIT=$$count $(HOLD_COUNT) \
	    > $(HOLD_BUILD)/fault/planted.log 2>&1; then \
	    echo "hold buffer count passed a partition with three planted cells at its own count of $$count"; exit 1; fi; \
	  grep -x "hold buffers: $$((count + 3)) (limit $$count)" $(HOLD_BUILD)/fault/planted.log
	for master in HB1xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R; do \
	  before=$$(awk -v m=$$master '$$1 == m {print $$2; exit}' $(HOLD_BUILD)/fault/partition.log); \
	  after=$$(awk -v m=$$master '$$1 == m {print $$2; exit}' $(HOLD_BUILD)/fault/planted.log); \
	  test "$$after" = "$$(( $${before:-0} + 1 ))" \
	    || { echo "$$master: $${before:-0} in the partition, $$after with the fault, not one more"; exit 1; }; \
	done
	grep -E '^FAIL: port_correlator has [0-9]+ hold buffers, over the limit of [0-9]+$$' $(HOLD_BUILD)/fault/planted.log
	sed '/^END COMPONENTS/,$$d' $(HOLD_FAULT_STAGE) > $(HOLD_BUILD)/fault/cut_stage.def
	grep -q -E '^COMPONENTS [0-9]+ ;' $(HOLD_BUILD)/fault/cut_stage.def || { echo "the stage DEF was not cut: no components"; exit 1; }
	if HOLD_DEF=$< HOLD_STAGES=$(HOLD_BUILD)/fault/cut_stage.def HOLD_LIMIT=$(HOLD_BUFFER_PORT_MAX) $(HOLD_COUNT) \
	  > $(HOLD_BUILD)/fault/cut_stage.log 2>&1; then \
	  echo "hold buffer count passed with a stage DEF cut short"; exit 1; fi
	grep -E 'COMPONENTS section does not end' $(HOLD_BUILD)/fault/cut_stage.log

# Clock gates of the partition's memories. Only the routed layout shows the
# gates as the clock tree and repair left them, so the check reads
# 11_finish.def unless CHECK_PORT_DEF is given on the command line or in
# the environment.
MEMORY_GATES_DEF = $(if $(filter file,$(origin CHECK_PORT_DEF)),$(PORT_BUILD)/11_finish.def,$(CHECK_PORT_DEF))
MEMORY_GATES_BUILD = $(CHECKS_BUILD)/memory_gates
MEMORY_GATES_RUN = $(OPENROAD_CHECK) scripts/check_memory_gates.tcl

.PHONY: check-memory-gates check-memory-gates-fault
check-memory-gates: $(MEMORY_GATES_DEF) scripts/check_memory_gates.tcl
	@mkdir -p $(MEMORY_GATES_BUILD)
	MEMORY_GATES_DEF=$< $(MEMORY_GATES_RUN) > $(MEMORY_GATES_BUILD)/check.log 2>&1; \
	  status=$$?; $(OPENROAD_QUIET) $(MEMORY_GATES_BUILD)/check.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^pass: ' $(MEMORY_GATES_BUILD)/check.log; then \
	    echo "memory clock gate check failed (exit $$status), see $(MEMORY_GATES_BUILD)/check.log"; exit 1; fi

# Two faults on the frame buffer in a copy of the layout: wclk moves from
# its gated buffer onto the write gate's own clock net, and the read gate's
# ENA moves onto the write enable. Both cost power only, so neither the
# bench nor equivalence sees them.
MEMORY_GATES_FAULT = $(MEMORY_GATES_BUILD)/fault
check-memory-gates-fault: $(MEMORY_GATES_DEF) scripts/check_memory_gates.tcl
	@mkdir -p $(MEMORY_GATES_FAULT)
	sed -E -e 's/ \( u_frame_stage\.u_buffer\.u_ram wclk \)//' \
	  -e 's/\( u_frame_stage\.u_buffer\.u_write_gate\.u_icg CLK \)/& ( u_frame_stage.u_buffer.u_ram wclk )/' \
	  -e 's/ \( u_frame_stage\.u_buffer\.u_read_gate\.u_icg ENA \)//' \
	  -e 's/\( u_frame_stage\.u_buffer\.u_write_gate\.u_icg ENA \)/& ( u_frame_stage.u_buffer.u_read_gate.u_icg ENA )/' \
	  $< > $(MEMORY_GATES_FAULT)/moved_pins.def
	test "$$(grep -c '( u_frame_stage.u_buffer.u_write_gate.u_icg CLK ) ( u_frame_stage.u_buffer.u_ram wclk )' \
	  $(MEMORY_GATES_FAULT)/moved_pins.def)" -eq 1 \
	  && test "$$(grep -c '( u_frame_stage.u_buffer.u_write_gate.u_icg ENA ) ( u_frame_stage.u_buffer.u_read_gate.u_icg ENA )' \
	  $(MEMORY_GATES_FAULT)/moved_pins.def)" -eq 1 \
	  && ! cmp -s $< $(MEMORY_GATES_FAULT)/moved_pins.def \
	  || { echo "the fault was not planted: the frame buffer's gate pins were not found once each"; exit 1; }
	if MEMORY_GATES_DEF=$(MEMORY_GATES_FAULT)/moved_pins.def $(MEMORY_GATES_RUN) > $(MEMORY_GATES_FAULT)/check.log 2>&1; then \
	  echo "memory clock gate check passed a frame buffer on the ungated clock and a gate on the wrong enable"; exit 1; fi
	grep -E '^FAIL: u_frame_stage\.u_buffer\.u_ram/wclk: driven by port clk through [0-9]+ buffers?, not by a clock gate$$' \
	  $(MEMORY_GATES_FAULT)/check.log
	grep -E '^FAIL: u_frame_stage\.u_buffer\.u_ram/rclk: ENA comes from .* but ren_in from ' $(MEMORY_GATES_FAULT)/check.log
	test "$$(grep -c '^FAIL: ' $(MEMORY_GATES_FAULT)/check.log)" -eq 2 \
	  || { echo "the check failed pins other than the two with faults"; grep '^FAIL: ' $(MEMORY_GATES_FAULT)/check.log; exit 1; }
	grep -E '^fail: ' $(MEMORY_GATES_FAULT)/check.log

# Memory gates held open
# Sign-off's mutant check reads the RTL without its assertions, so a memory
# gate held open, which costs power and nothing else, would pass it. Each
# gate is held open in a scratch copy of its wrapper here, and the workload
# run must pass the testbench's own checks yet stop on the wrapper's
# assertion.
GATE_OPEN_BUILD = $(CHECKS_BUILD)/gate_open

# The bench runs inside its source folder, the checkout or the grade's
# patched copy. The simulator looks for an include in the working folder
# before +incdir, and the late changes patch tb/burst_correlator_tests.svh,
# so a run from the checkout would take the unpatched tests.
BENCH_ROOT = $(SYNTH_SRC)
bench_files = $(patsubst $(BENCH_ROOT)/%,%,$(wildcard $(addprefix $(BENCH_ROOT)/,$(1))))
GATE_OPEN_SOURCES = $(filter-out rtl/common/sram_%.sv,$(call bench_files,rtl/common/*.sv)) \
  $(call bench_files,rtl/port/*.sv rtl/top/*.sv sim/models/*.v) \
  model/burst_correlator_model_pkg.sv tb/burst_correlator_tb_pkg.sv tb/burst_correlator_tb.sv
BENCH_INPUTS = $(addprefix $(BENCH_ROOT)/,$(GATE_OPEN_SOURCES) rtl/common/sram_sp_256x64.sv rtl/common/sram_2p_128x64.sv rtl/common/sram_2p_256x64.sv)
GATE_OPEN_RUN = $(SIM) sim +incdir+tb --top burst_correlator_tb --seed 1 --threads $(THREADS) +test=workload $(BENCH_PERIOD)

.PHONY: check-gates-held-open
check-gates-held-open: $(BENCH_INPUTS)
	@mkdir -p $(GATE_OPEN_BUILD)
	status=0; \
	for gate in single:sram_sp_256x64:enable write:sram_2p_128x64:write read:sram_2p_128x64:read; do \
	  IFS=: read name wrapper enable <<< "$$gate"; \
	  copy=$(CURDIR)/$(GATE_OPEN_BUILD)/$$name; \
	  mkdir -p $$copy; \
	  cp $(BENCH_ROOT)/rtl/common/sram_sp_256x64.sv $(BENCH_ROOT)/rtl/common/sram_2p_128x64.sv $$copy/; \
	  sed -i "s/^    \.enable      ($$enable),$$/    .enable      (1'b1),/" $$copy/$$wrapper.sv; \
	  if cmp -s $(BENCH_ROOT)/rtl/common/$$wrapper.sv $$copy/$$wrapper.sv; then \
	    echo "$$name: the gate was not held open in $$wrapper.sv"; status=1; continue; fi; \
	  if (cd $(BENCH_ROOT) && $(GATE_OPEN_RUN) $(GATE_OPEN_SOURCES) $$copy/sram_sp_256x64.sv $$copy/sram_2p_128x64.sv \
	    rtl/common/sram_2p_256x64.sv) \
	    > $$copy/sim.log 2>&1; then \
	    echo "$$name: the workload run passed with the gate held open"; status=1; continue; fi; \
	  grep -q '^BENCH PASS' $$copy/sim.log \
	    || { echo "$$name: the testbench's own checks failed too, so the fault was not power alone"; status=1; continue; }; \
	  fired=$$(grep -c "$$wrapper.sv:[0-9]*: .*assertion failed" $$copy/sim.log); \
	  if [ "$$fired" -eq 0 ]; then echo "$$name: the run failed, but not on the wrapper's assertion"; status=1; continue; fi; \
	  echo "$$name gate held open: testbench checks pass, the assertion in $$wrapper.sv fired $$fired times"; \
	done; exit $$status

# Bench runs with the RTL's assertions
# Sign-off's Verilator bench keeps the RTL's assertions but runs in two
# states, and its mutant check reads the RTL without them. Here they run with
# four states in every run of ASSERT_RUNS, the runs beyond sign-off's
# twelve included. The held-open gate check above is this target's planted
# fault.
ASSERT_BUILD = $(CHECKS_BUILD)/assertions
ASSERT_RUNS = workload window frames stall long_alloc map dbru reset_core reset_apb random:1 random:2 depth dbru_bank dbru_overlap \
  bank_reads dbru_order restart overdue

.PHONY: check-assertions
check-assertions: $(BENCH_INPUTS)
	@mkdir -p $(ASSERT_BUILD)
	status=0; \
	for run in $(ASSERT_RUNS); do \
	  IFS=: read test seed <<< "$$run"; \
	  log=$(CURDIR)/$(ASSERT_BUILD)/$${test}$${seed:+_$$seed}.log; \
	  (cd $(BENCH_ROOT) && $(SIM) sim +incdir+tb --top burst_correlator_tb --seed 1 --threads $(THREADS) \
	    +test=$$test $${seed:++seed=$$seed} $(BENCH_PERIOD) \
	    $(GATE_OPEN_SOURCES) rtl/common/sram_sp_256x64.sv rtl/common/sram_2p_128x64.sv rtl/common/sram_2p_256x64.sv) > $$log 2>&1; \
	  code=$$?; fired=$$(grep -c 'assertion failed' $$log); \
	  if [ $$code -ne 0 ] || [ "$$fired" -ne 0 ] || ! grep -q '^BENCH PASS' $$log; then \
	    echo "$$run: failed (exit $$code, $$fired assertion failures), see $$log"; status=1; \
	  else echo "$$run: BENCH PASS, no assertion failed"; fi; \
	done; exit $$status

# Bench runs with the partitions' own DBRu bound
# The same runs with a probe of each partition's phy_ and dbru_ ports,
# which only the simulator may reach inside the top, so that the model
# also holds each report to its bound at the partition. At depth 8 the
# partitions' GRANT_LOOKAHEAD and the model's LOOKAHEAD are set by a define,
# since only the simulator takes the bench's hierarchical defparam.
# Runs window and depth are left out there, because their deep-position
# cases count the grants of a window of four.
PROBE_BUILD = $(CHECKS_BUILD)/probe
PROBE_RUNS = $(ASSERT_RUNS)
DEPTH8_BUILD = $(CHECKS_BUILD)/depth8
DEPTH8_RUNS = dbru_bank dbru_overlap bank_reads dbru_order workload frames stall long_alloc map dbru reset_core reset_apb random:1 random:2 restart overdue

# $(1) build folder, $(2) runs, $(3) defines
probe_runs = mkdir -p $(1); status=0; \
  for run in $(2); do \
    IFS=: read test seed <<< "$$run"; \
    log=$(CURDIR)/$(1)/$${test}$${seed:+_$$seed}.log; \
    (cd $(BENCH_ROOT) && $(SIM) sim +incdir+tb --top burst_correlator_tb --seed 1 --threads $(THREADS) \
      +define+BENCH_PARTITION_PROBE $(3) +test=$$test $${seed:++seed=$$seed} $(BENCH_PERIOD) \
      $(GATE_OPEN_SOURCES) rtl/common/sram_sp_256x64.sv rtl/common/sram_2p_128x64.sv rtl/common/sram_2p_256x64.sv) > $$log 2>&1; \
    code=$$?; fired=$$(grep -c 'assertion failed' $$log); \
    grep -E '^(reports in runs|partition: )' $$log; \
    if [ $$code -ne 0 ] || [ "$$fired" -ne 0 ] || ! grep -q '^BENCH PASS' $$log \
      || ! grep -q '^partition: reports checked' $$log; then \
      echo "$$run: failed (exit $$code, $$fired assertion failures), see $$log"; status=1; \
    else echo "$$run: BENCH PASS, no assertion failed"; fi; \
  done; exit $$status

.PHONY: check-partition-probe check-depth8
check-partition-probe: $(BENCH_INPUTS)
	$(call probe_runs,$(PROBE_BUILD),$(PROBE_RUNS),)

check-depth8: $(BENCH_INPUTS)
	$(call probe_runs,$(DEPTH8_BUILD),$(DEPTH8_RUNS),+define+BENCH_LOOKAHEAD=8)

.PHONY: checks checks-fault
checks: check-reset-x check-vt check-channels check-scan check-flat
checks-fault: check-reset-x-fault check-vt-fault check-channels-fault check-scan-fault check-flat-fault
