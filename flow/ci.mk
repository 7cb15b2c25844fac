include tools/equiv.mk

EQUIV_BUILD := build/equiv
EQUIV_THREADS := 4

.PHONY: ci ci-tools port-equiv

ci: ci-tools
	tests/ci.sh

ci-tools:
	@absent=""; \
	for command in $(TOOL_COMMANDS) signoff verilator openroad klayout; do \
		command -v $$command > /dev/null || absent="$$absent $$command"; \
	done; \
	if [ -n "$$absent" ]; then echo "not on PATH:$$absent" >&2; exit 1; fi

# the placed partition, scan chains stitched and clock gates inferred, against its RTL
port-equiv: build/upsr_port/placed.odb
	$(EQUIVALENCE) upsr_port rtl/port/files.f build/upsr_port/placed.odb build/upsr_port/hints \
		$(EQUIV_BUILD)/upsr_port $(EQUIV_THREADS) "rx_clk sys_clk" \
		$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
		$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib
