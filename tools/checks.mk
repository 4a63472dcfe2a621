# The project's own checks beside sign-off, each with a planted fault it must fail on

CHECKS_BUILD = build/checks
OPENROAD_CHECK = $(OPENROAD) -exit -no_splash -threads $(THREADS)
OPENROAD_QUIET = grep -v -E '^\[(INFO|WARNING)'

# Four-state reset check. RESET_X_FILES is the RTL by default. A netlist run
# names the netlist and the kit's cell models there, with -nospecify in
# RESET_X_OPTIONS.
RESET_X_RTL = $(wildcard rtl/common/*.sv rtl/port/*.sv rtl/top/*.sv sim/models/*.v)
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
	sed -E "/^ +out_flags +<= '0;/d" rtl/top/frame_out.sv > $(CHECKS_BUILD)/reset_x_fault/frame_out.sv
	if cmp -s rtl/top/frame_out.sv $(CHECKS_BUILD)/reset_x_fault/frame_out.sv; then \
	  echo "the fault was not planted: frame_out.sv has no out_flags reset"; exit 1; fi
	if $(RESET_X_RUN) $(filter-out rtl/top/frame_out.sv,$(RESET_X_RTL)) $(CHECKS_BUILD)/reset_x_fault/frame_out.sv \
	  $(RESET_X_BENCH) > $(CHECKS_BUILD)/reset_x_fault/sim.log 2>&1; then \
	  echo "four-state reset check passed a top whose frame flags have no reset"; exit 1; fi
	grep -m 3 -E 'frame_(sop|eop|error) is x+ after reset' $(CHECKS_BUILD)/reset_x_fault/sim.log
	grep -E '^RESET XCHECK FAIL' $(CHECKS_BUILD)/reset_x_fault/sim.log

# Layouts that the SLVT and channel checks read. The layout's make include
# may point them at later stages, and the SLVT check also takes netlists.
CHECK_PORT_DEF ?= build/port_correlator/7_detail_place.def
CHECK_TOP_DEF ?= build/burst_correlator/7_detail_place.def
CHECK_PORT_LEF ?= build/port_correlator/views/port_correlator.lef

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
	grep -x 'FAIL: u_port7 stands 7.560 um above the die.s south edge' $(CHECKS_BUILD)/channels_fault/broken_row.log
	grep -E '^FAIL: the partitions stand in the order .* u_port6 u_port5 ' $(CHECKS_BUILD)/channels_fault/broken_row.log

.PHONY: checks checks-fault
checks: check-reset-x check-vt check-channels
checks-fault: check-reset-x-fault check-vt-fault check-channels-fault
