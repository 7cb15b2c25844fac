CHECKS_BUILD := build/checks_sta
CHECKS_THREADS := 4
TIMER := sta -no_init -exit -threads $(CHECKS_THREADS)

# sign-off runs of both levels, whose layouts and parasitics the checks read
PORT_RUN ?= build/signoff/upsr_port
TOP_RUN ?= build/signoff/sorata_upsr
export PORT_RUN TOP_RUN

.PHONY: checks-sta-always checks-sta checks-sta-test clock-table clock-table-test flat-timing flat-timing-test \
	spef-stitch-test ir-share ir-share-test idle-simulation idle-ratio idle-ratio-estimate idle-ratio-test view-latency \
	view-latency-test

checks-sta: clock-table flat-timing ir-share idle-ratio
checks-sta-test: clock-table-test flat-timing-test spef-stitch-test ir-share-test idle-ratio-test

# both levels' parasitics in one flat SPEF per corner, for the timing of both levels together
# A stamp holds the names of the sign-off runs, so that pointing PORT_RUN or TOP_RUN at another
# run stitches again even where its files are older.
FLAT_SPEF_DIR = $(CHECKS_BUILD)/stitched
export FLAT_SPEF_DIR
.PRECIOUS: $(FLAT_SPEF_DIR)/%.runs

# The stamp's scratch file is named by the shell's process, since several checks may run at once.
$(FLAT_SPEF_DIR)/%.runs: checks-sta-always
	mkdir -p $(@D)
	echo $(TOP_RUN) $(PORT_RUN) > $@.$$$$; \
		if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(FLAT_SPEF_DIR)/%.spef: $(FLAT_SPEF_DIR)/%.runs $(TOP_RUN)/parasitics/%.spef $(PORT_RUN)/parasitics/%.spef \
		scripts/spef_stitch.py
	python3 scripts/spef_stitch.py --top $(TOP_RUN)/parasitics/$*.spef --partition $(PORT_RUN)/parasitics/$*.spef \
		--output $@

# per-region insertion delay and skew
clock-table: $(FLAT_SPEF_DIR)/slow_1p08V_125C.spef
	mkdir -p $(CHECKS_BUILD)
	$(TIMER) scripts/clock_table.tcl > $(CHECKS_BUILD)/clock_table.log 2>&1; status=$$?; \
		grep -E '^(verdict|PASS|FAIL|gate|clock table)' $(CHECKS_BUILD)/clock_table.log; exit $$status

# The table must fail on a partition whose sys_clk leaf buffer was swapped for a delay cell, and
# pass on the partition as it is. Both are timed alone, so that the top's own misses do not count.
CHECKS_NO_TOP = TOP_NETLIST=$(CHECKS_BUILD)/no_top.v

clock-table-test:
	mkdir -p $(CHECKS_BUILD)
	sed -f tests/cases/clock_table_slow_leaf.sed $(PORT_RUN)/layout/final.v > $(CHECKS_BUILD)/slow_leaf.v
	! cmp -s $(PORT_RUN)/layout/final.v $(CHECKS_BUILD)/slow_leaf.v
	! $(CHECKS_NO_TOP) PORT_NETLIST=$(CHECKS_BUILD)/slow_leaf.v CLOCK_TABLE_OUT=$(CHECKS_BUILD)/slow_leaf.rst \
		$(TIMER) scripts/clock_table.tcl > $(CHECKS_BUILD)/slow_leaf.log 2>&1
	grep -E '^FAIL +sys_clk in upsr_port alone' $(CHECKS_BUILD)/slow_leaf.log
	! $(CHECKS_NO_TOP) CLOCK_TABLE_OUT=$(CHECKS_BUILD)/good_leaf.rst \
		$(TIMER) scripts/clock_table.tcl > $(CHECKS_BUILD)/good_leaf.log 2>&1
	grep -E '^PASS +sys_clk in upsr_port alone' $(CHECKS_BUILD)/good_leaf.log

# the partition's clock latency from its slow view at the top against the flat reading of both levels
VIEW_LATENCY_LIB ?= $(PORT_LIB)

view-latency: $(FLAT_SPEF_DIR)/slow_1p08V_125C.spef
	mkdir -p $(CHECKS_BUILD)
	test -f $(VIEW_LATENCY_LIB) || { echo "FAIL view latency: no view at $(VIEW_LATENCY_LIB)"; exit 1; }
	LATENCY_READING=flat $(TIMER) scripts/view_latency.tcl > $(CHECKS_BUILD)/view_latency_flat.log 2>&1 || \
		{ echo "FAIL view latency: flat reading, see $(CHECKS_BUILD)/view_latency_flat.log"; exit 1; }
	LATENCY_READING=views LATENCY_FLAT=$(CHECKS_BUILD)/view_latency_flat.log PORT_LIB=$(VIEW_LATENCY_LIB) \
		$(TIMER) scripts/view_latency.tcl > $(CHECKS_BUILD)/view_latency.log 2>&1; status=$$?; \
		grep -E '^(flat|views|PASS|FAIL|view latency)' $(CHECKS_BUILD)/view_latency_flat.log $(CHECKS_BUILD)/view_latency.log \
		|| echo "FAIL view latency: no result"; exit $$status

# The comparison must fail when the fast view stands in for the slow one.
view-latency-test:
	mkdir -p $(CHECKS_BUILD)
	$(MAKE) view-latency > $(CHECKS_BUILD)/view_latency_good.log 2>&1
	! $(MAKE) view-latency VIEW_LATENCY_LIB=$(PORT_FAST_LIB) > $(CHECKS_BUILD)/view_latency_fast.log 2>&1
	grep -E '^FAIL +u_port0 sys_clk +view less flat: first -' $(CHECKS_BUILD)/view_latency.log

# setup and hold of both levels together, in each mode at the slow and fast corners
flat-timing: $(FLAT_SPEF_DIR)/slow_1p08V_125C.spef $(FLAT_SPEF_DIR)/fast_1p32V_m40C.spef
	mkdir -p $(CHECKS_BUILD)
	status=0; \
	for mode in func shift; do \
		for corner in slow fast; do \
			log=$(CHECKS_BUILD)/flat_$${mode}_$${corner}.log; \
			STA_MODE=$$mode STA_CORNER=$$corner $(TIMER) scripts/flat_timing.tcl > $$log 2>&1 || status=1; \
			grep -E '^(PASS|FAIL|NOTE) ' $$log || echo "FAIL $$mode $$corner: no result, see $$log"; \
		done; \
	done; \
	exit $$status

# The same leaf makes hold fail at the fast corner, where the partition as it is passes.
flat-timing-test:
	mkdir -p $(CHECKS_BUILD)
	sed -f tests/cases/clock_table_slow_leaf.sed $(PORT_RUN)/layout/final.v > $(CHECKS_BUILD)/slow_leaf.v
	! $(CHECKS_NO_TOP) PORT_NETLIST=$(CHECKS_BUILD)/slow_leaf.v STA_MODE=func STA_CORNER=fast \
		$(TIMER) scripts/flat_timing.tcl > $(CHECKS_BUILD)/slow_leaf_timing.log 2>&1
	grep -E '^FAIL func fast hold sys_clk: WNS -' $(CHECKS_BUILD)/slow_leaf_timing.log
	! $(CHECKS_NO_TOP) STA_MODE=func STA_CORNER=fast \
		$(TIMER) scripts/flat_timing.tcl > $(CHECKS_BUILD)/good_leaf_timing.log 2>&1
	grep -E '^PASS func fast hold sys_clk: WNS ' $(CHECKS_BUILD)/good_leaf_timing.log

# The stitcher must stop on a partition SPEF without its sys_clk net, and on a capacitance unit that
# it cannot convert, where the real files stitch.
STITCH_TOP_SPEF = $(TOP_RUN)/parasitics/slow_1p08V_125C.spef
STITCH_PORT_SPEF = $(PORT_RUN)/parasitics/slow_1p08V_125C.spef

spef-stitch-test: $(FLAT_SPEF_DIR)/slow_1p08V_125C.spef
	mkdir -p $(CHECKS_BUILD)
	net=$$(sed -n 's/^\*\([0-9]*\) sys_clk$$/\1/p' $(STITCH_PORT_SPEF)); test -n "$$net" && \
		sed "/^\*D_NET \*$$net /,/^\*END/d" $(STITCH_PORT_SPEF) > $(CHECKS_BUILD)/no_sys_clk.spef
	! cmp -s $(STITCH_PORT_SPEF) $(CHECKS_BUILD)/no_sys_clk.spef
	! python3 scripts/spef_stitch.py --top $(STITCH_TOP_SPEF) --partition $(CHECKS_BUILD)/no_sys_clk.spef \
		--output $(CHECKS_BUILD)/no_sys_clk.flat.spef > $(CHECKS_BUILD)/no_sys_clk.log 2>&1
	grep -E '^spef_stitch: FAIL pin u_port[0-3]:sys_clk of top net .* has no net in ' $(CHECKS_BUILD)/no_sys_clk.log
	test ! -e $(CHECKS_BUILD)/no_sys_clk.flat.spef
	sed 's/^\*C_UNIT .*/*C_UNIT 1 MF/' $(STITCH_PORT_SPEF) > $(CHECKS_BUILD)/unknown_unit.spef
	! python3 scripts/spef_stitch.py --top $(STITCH_TOP_SPEF) --partition $(CHECKS_BUILD)/unknown_unit.spef \
		--output $(CHECKS_BUILD)/unknown_unit.flat.spef > $(CHECKS_BUILD)/unknown_unit.log 2>&1
	grep -E '^spef_stitch: FAIL .*unknown_unit.spef: cannot convert \*C_UNIT 1 MF' $(CHECKS_BUILD)/unknown_unit.log

# static IR drop of each level against its share
ir-share:
	python3 scripts/ir_share.py --port-run $(PORT_RUN) --top-run $(TOP_RUN)

ir-share-test:
	mkdir -p $(CHECKS_BUILD)
	! python3 scripts/ir_share.py --port-run tests/cases/ir_share_over/upsr_port \
		--top-run tests/cases/ir_share_over/sorata_upsr > $(CHECKS_BUILD)/ir_share_over.log
	grep '^FAIL VDD sum of both levels' $(CHECKS_BUILD)/ir_share_over.log

# Idle and workload activity come from the bench on the netlists of both levels. The simulation
# takes its cells from the typical Liberty, with a model of the clock gate, which that leaves out.
# It needs only the final layouts, so it can run beside the sign-off runs: its netlists are
# written from the final DEFs, and the power step, which reads the sign-off runs' parasitics,
# holds them to those runs' own copies.
IDLE_BUILD ?= $(CHECKS_BUILD)/idle
IDLE_PORT_NETLIST ?= $(PORT_RUN)/layout/final.v
IDLE_TOP_NETLIST ?= $(TOP_RUN)/layout/final.v
IDLE_SIM_PORT_NETLIST ?= $(IDLE_BUILD)/upsr_port.v
IDLE_SIM_TOP_NETLIST ?= $(IDLE_BUILD)/sorata_upsr.v
IDLE_PORT_DEF ?= build/upsr_port/final.def
IDLE_TOP_DEF ?= build/sorata_upsr/final.def
IDLE_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
IDLE_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
IDLE_LEFS = $(IDLE_PLATFORM)/lef/sg13g2_tech.lef $(IDLE_PLATFORM)/lef/sg13g2_stdcell.lef \
	$(IDLE_KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_256x16_c2_bm_bist.lef \
	$(IDLE_KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
IDLE_EXPORT = openroad -no_splash -no_init -threads 1 -exit
IDLE_SIMULATION = $(IDLE_BUILD)/obj/simulation
IDLE_RTL_LOGS = $(IDLE_BUILD)/rtl/verilator/idle.log $(IDLE_BUILD)/rtl/verilator/workload.log

idle-simulation: $(IDLE_BUILD)/idle.saif $(IDLE_BUILD)/workload.saif

$(IDLE_BUILD)/cells.v:
	mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $(IDLE_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; \
		write_verilog -noattr $@"

# Netlists are written from the final DEFs, each replaced only when its content changes. The DEFs
# are not prerequisites, so that make never rebuilds a level from here.
# def, LEF files, netlist
define idle_netlist
	mkdir -p $(@D)
	test -f $(1) || { echo "FAIL idle ratio: no layout at $(1)"; exit 1; }
	IDLE_DEF=$(1) IDLE_LEFS="$(2)" IDLE_NETLIST=$(3).new $(IDLE_EXPORT) scripts/idle_ratio.netlist.tcl \
		> $(3).log 2>&1 || { echo "FAIL idle ratio: no netlist from $(1), see $(3).log"; exit 1; }
	if cmp -s $(3).new $(3); then rm $(3).new; else mv $(3).new $(3); fi
endef

$(IDLE_BUILD)/upsr_port.v: checks-sta-always scripts/idle_ratio.netlist.tcl
	$(call idle_netlist,$(IDLE_PORT_DEF),$(IDLE_LEFS),$@)

$(IDLE_BUILD)/sorata_upsr.v: checks-sta-always scripts/idle_ratio.netlist.tcl
	$(call idle_netlist,$(IDLE_TOP_DEF),$(IDLE_LEFS) $(PORT_LEF),$@)

# A stamp holds a hash of the simulated netlists' contents and changes only with them.
$(IDLE_BUILD)/netlists.hash: checks-sta-always $(filter $(IDLE_BUILD)/%,$(IDLE_SIM_PORT_NETLIST) $(IDLE_SIM_TOP_NETLIST))
	mkdir -p $(@D)
	test -f $(IDLE_SIM_PORT_NETLIST) || { echo "FAIL idle ratio: no partition netlist at $(IDLE_SIM_PORT_NETLIST)"; exit 1; }
	test -f $(IDLE_SIM_TOP_NETLIST) || { echo "FAIL idle ratio: no top netlist at $(IDLE_SIM_TOP_NETLIST)"; exit 1; }
	{ echo $(IDLE_SIM_PORT_NETLIST) $(IDLE_SIM_TOP_NETLIST); cat $(IDLE_SIM_PORT_NETLIST) $(IDLE_SIM_TOP_NETLIST); } \
		| sha256sum > $@.$$$$; \
		if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(IDLE_BUILD)/files.f: $(IDLE_BUILD)/netlists.hash $(IDLE_BUILD)/cells.v
	printf '%s\n' scripts/idle_ratio.vlt $(IDLE_BUILD)/cells.v scripts/idle_ratio.cells.v \
		$(IDLE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
		$(IDLE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
		$(IDLE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
		$(IDLE_SIM_PORT_NETLIST) $(IDLE_SIM_TOP_NETLIST) +incdir+tb $$(cat tb/files.f) > $@

$(IDLE_SIMULATION): $(IDLE_BUILD)/files.f scripts/idle_ratio.cpp scripts/idle_ratio.cells.v scripts/idle_ratio.vlt \
		$(shell cat tb/files.f) $(wildcard tb/*.svh)
	verilator --cc --exe --build --timing --trace-saif --trace-underscore -O3 -j $(CHECKS_THREADS) \
		--threads $(CHECKS_THREADS) --top-module sorata_upsr_tb --timescale 1ns/1ps \
		-Wno-fatal -Wno-lint -Wno-style -f $< scripts/idle_ratio.cpp \
		-Mdir $(IDLE_BUILD)/obj -o simulation > $(IDLE_BUILD)/build.log 2>&1

# The idle and workload runs on the RTL give the netlist runs their activity windows.
$(IDLE_RTL_LOGS) &: $(shell cat rtl/top/files.f) $(shell cat tb/files.f) $(wildcard tb/*.svh) scripts/run_bench.sh
	mkdir -p $(IDLE_BUILD)
	BENCH_BUILD=$(IDLE_BUILD)/rtl BENCH_THREADS=$(CHECKS_THREADS) scripts/run_bench.sh idle workload > $(IDLE_BUILD)/rtl.log 2>&1 \
		|| { rm -f $(IDLE_RTL_LOGS); echo "FAIL idle ratio: the RTL runs failed, see $(IDLE_BUILD)/rtl.log"; exit 1; }

# A run that fails leaves no activity file behind.
$(IDLE_BUILD)/%.saif: $(IDLE_SIMULATION) $(IDLE_BUILD)/rtl/verilator/%.log scripts/idle_ratio.sh
	bash scripts/idle_ratio.sh $(IDLE_SIMULATION) $* $@ $(IDLE_BUILD)/rtl/verilator/$*.log || { rm -f $@; exit 1; }

idle-ratio: $(IDLE_BUILD)/idle.saif $(IDLE_BUILD)/workload.saif $(FLAT_SPEF_DIR)/typ_1p20V_25C.spef
	cmp -s $(IDLE_SIM_PORT_NETLIST) $(IDLE_PORT_NETLIST) \
		|| { echo "FAIL idle ratio: the simulated partition netlist $(IDLE_SIM_PORT_NETLIST) differs from $(IDLE_PORT_NETLIST)"; exit 1; }
	cmp -s $(IDLE_SIM_TOP_NETLIST) $(IDLE_TOP_NETLIST) \
		|| { echo "FAIL idle ratio: the simulated top netlist $(IDLE_SIM_TOP_NETLIST) differs from $(IDLE_TOP_NETLIST)"; exit 1; }
	IDLE_ACTIVITY=$(IDLE_BUILD)/idle.saif WORKLOAD_ACTIVITY=$(IDLE_BUILD)/workload.saif \
		PORT_NETLIST=$(IDLE_PORT_NETLIST) TOP_NETLIST=$(IDLE_TOP_NETLIST) \
		$(TIMER) scripts/idle_ratio.tcl > $(IDLE_BUILD)/idle_ratio.log 2>&1; status=$$?; \
		grep -E '^(PASS|FAIL|NOTE) ' $(IDLE_BUILD)/idle_ratio.log || echo "FAIL idle ratio: no result"; exit $$status

# Until the top is routed, its synthesized netlist gives an estimate, without its clock trunk.
idle-ratio-estimate:
	$(MAKE) idle-ratio IDLE_BUILD=$(CHECKS_BUILD)/estimate IDLE_TOP_NETLIST=build/sorata_upsr/synth.v \
		IDLE_SIM_TOP_NETLIST=build/sorata_upsr/synth.v

# The ratio must fail when the workload's activity stands in for idle, and the flop count when
# the four rx root gates are no longer the named ones.
# It reads the workload activity already written, without building it again.
idle-ratio-test: $(FLAT_SPEF_DIR)/typ_1p20V_25C.spef
	test -f $(IDLE_BUILD)/workload.saif || { echo "FAIL idle ratio test: run idle-ratio first"; exit 1; }
	sed -f tests/cases/idle_ratio_rx_gates.sed $(IDLE_TOP_NETLIST) > $(IDLE_BUILD)/rx_gates.v
	! cmp -s $(IDLE_TOP_NETLIST) $(IDLE_BUILD)/rx_gates.v
	! IDLE_ACTIVITY=$(IDLE_BUILD)/workload.saif WORKLOAD_ACTIVITY=$(IDLE_BUILD)/workload.saif \
		TOP_NETLIST=$(IDLE_BUILD)/rx_gates.v $(TIMER) scripts/idle_ratio.tcl > $(IDLE_BUILD)/bad_input.log 2>&1
	grep '^FAIL idle ratio' $(IDLE_BUILD)/bad_input.log
	grep '^FAIL gated flops' $(IDLE_BUILD)/bad_input.log
