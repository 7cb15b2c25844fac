CHECKS_SIM_BUILD := build/checks_sim
NETLIST_TRACE ?= openroad -no_init -exit
export FOURSTATE NETLIST_TRACE

.PHONY: port-scan-flush top-scan-flush xcheck-rtl xcheck-netlist scan-flush-test xcheck-test bench-index bench-index-test

port-scan-flush: build/upsr_port/final.odb
	scripts/scan_flush.sh port

# the top's final netlist comes from the top flow, and the flush fails while it is missing
top-scan-flush: build/upsr_port/final.odb
	scripts/scan_flush.sh top

xcheck-rtl:
	scripts/xcheck_reset.sh rtl

xcheck-netlist: build/upsr_port/final.odb
	scripts/xcheck_reset.sh netlist

bench-index:
	scripts/bench_index.sh

# the flush must fail on a partition netlist in which one flop of the rx_clk chain takes a
# constant on SCD, and the failure must come from the simulation itself
scan-flush-test: build/upsr_port/final.odb
	mkdir -p $(CHECKS_SIM_BUILD)/scan_break
	sed -f tests/cases/upsr_port_scan_break.sed build/upsr_port/final.v > $(CHECKS_SIM_BUILD)/scan_break/final.v
	! cmp -s build/upsr_port/final.v $(CHECKS_SIM_BUILD)/scan_break/final.v
	! SCAN_WORK=$(CHECKS_SIM_BUILD)/scan_break scripts/scan_flush.sh port $(CHECKS_SIM_BUILD)/scan_break/final.v \
		> $(CHECKS_SIM_BUILD)/scan_break/run.log 2>&1
	grep '^FAIL chain 0 on rx_clk: ' $(CHECKS_SIM_BUILD)/scan_break/run.log

# the reset check must fail on a copy of the RTL with the case's patch applied to one file,
# and name the failure
# arguments: case, patched file, expected failure
define xcheck_case
	rm -rf $(CHECKS_SIM_BUILD)/xcheck_test/$(1)
	mkdir -p $(CHECKS_SIM_BUILD)/xcheck_test/$(1)
	cp -r rtl $(CHECKS_SIM_BUILD)/xcheck_test/$(1)/rtl
	sed -f tests/cases/$(1).sed $(2) > $(CHECKS_SIM_BUILD)/xcheck_test/$(1)/$(2)
	! cmp -s $(2) $(CHECKS_SIM_BUILD)/xcheck_test/$(1)/$(2)
	! XCHECK_WORK=$(CHECKS_SIM_BUILD)/xcheck_test/$(1)/work \
		scripts/xcheck_reset.sh rtl $(CHECKS_SIM_BUILD)/xcheck_test/$(1)/rtl > $(CHECKS_SIM_BUILD)/xcheck_test/$(1)/run.log 2>&1
	grep '^FAIL rtl: $(3)' $(CHECKS_SIM_BUILD)/xcheck_test/$(1)/run.log
endef

xcheck-test:
	$(call xcheck_case,frame_phase_no_reset,rtl/top/upsr_frame_gen.v,fab_valid unknown after reset)
	$(call xcheck_case,state_ram_no_sweep,rtl/top/upsr_selector.v,RAM pins: .*u_state_ram.*reads unknown data)
	$(call xcheck_case,store_read_before_fill,rtl/top/upsr_read_sched.v,store reads after first lock known.*unknown)

# The index checks must fail on a copy of the RTL in which every port's view index passes the last
# path. Over half the checked edges must fire, because the view windows past the last record fire
# at 80 cycles of a frame even without the fault.
INDEX_TEST := $(CHECKS_SIM_BUILD)/bench_index_test

bench-index-test:
	rm -rf $(INDEX_TEST)
	mkdir -p $(INDEX_TEST)
	cp -r rtl $(INDEX_TEST)/rtl
	sed -f tests/cases/view_index_past_end.sed rtl/top/upsr_read_sched.v > $(INDEX_TEST)/rtl/top/upsr_read_sched.v
	! cmp -s rtl/top/upsr_read_sched.v $(INDEX_TEST)/rtl/top/upsr_read_sched.v
	sed 's|^rtl/|$(INDEX_TEST)/rtl/|' rtl/top/files.f > $(INDEX_TEST)/files.f
	! BENCH_RTL=$(INDEX_TEST)/files.f INDEX_WORK=$(INDEX_TEST)/work scripts/bench_index.sh workload \
		> $(INDEX_TEST)/run.log 2>&1
	grep -E '^workload +copy_lock\[view_index\] +FAIL ' $(INDEX_TEST)/run.log \
		| awk '{ print; edges = $$8; fired = $$10 } END { exit !(NR == 1 && fired > edges / 2) }'
