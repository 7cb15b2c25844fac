# Each level's routed netlist and extraction from the flow, laid out as in a sign-off run. The own
# checks that run inside the top's sign-off run read these, since that run empties its own folder
# when it starts. The partition's flow writes only the nominal extraction, so its corner copies are
# scaled here by the same factors as the top's.
PORT_FLOW_RUN := build/checks_sta/flow/upsr_port
TOP_FLOW_RUN := build/checks_sta/flow/sorata_upsr
FLOW_RUN_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

.PHONY: flow-runs

flow-runs: $(foreach run,$(PORT_FLOW_RUN) $(TOP_FLOW_RUN),$(run)/layout/final.v \
	$(foreach corner,$(FLOW_RUN_CORNERS),$(run)/parasitics/$(corner).spef))

# The netlists are those that the idle ratio writes from the final DEFs, which equal a sign-off
# run's byte for byte, where the flow's own differ in the order of their declarations.

# partition
$(PORT_FLOW_RUN)/layout/final.v: $(IDLE_BUILD)/upsr_port.v
	mkdir -p $(@D)
	cp $< $@

# The extractions are copied without a rule of the flow behind them, so that a copy of the
# project that lacks a level's databases never rebuilds the level from here.
# source, copy, capacitance factor or nothing
define flow_spef
$(2): checks-sta-always flow/common/parasitics.tcl
	mkdir -p $$(@D)
	test -f $(1) || { echo "FAIL flow runs: no extraction at $(1)"; exit 1; }
	$(if $(3),echo 'source flow/common/parasitics.tcl; scale_spef $(1) '"$$@.$$$$$$$$"' $(3)' | tclsh,cp $(1) $$@.$$$$$$$$); \
		if cmp -s $$@.$$$$$$$$ $$@; then rm $$@.$$$$$$$$; else mv $$@.$$$$$$$$ $$@; fi
endef

$(eval $(call flow_spef,build/upsr_port/upsr_port.spef,$(PORT_FLOW_RUN)/parasitics/typ_1p20V_25C.spef,))
$(eval $(call flow_spef,build/upsr_port/upsr_port.spef,$(PORT_FLOW_RUN)/parasitics/slow_1p08V_125C.spef,[dict get $$$$::capacitance_factors slow]))
$(eval $(call flow_spef,build/upsr_port/upsr_port.spef,$(PORT_FLOW_RUN)/parasitics/fast_1p32V_m40C.spef,[dict get $$$$::capacitance_factors fast]))

# top
$(TOP_FLOW_RUN)/layout/final.v: $(IDLE_BUILD)/sorata_upsr.v
	mkdir -p $(@D)
	cp $< $@

$(eval $(call flow_spef,build/sorata_upsr/sorata_upsr_slow.spef,$(TOP_FLOW_RUN)/parasitics/slow_1p08V_125C.spef,))
$(eval $(call flow_spef,build/sorata_upsr/sorata_upsr.spef,$(TOP_FLOW_RUN)/parasitics/typ_1p20V_25C.spef,))
$(eval $(call flow_spef,build/sorata_upsr/sorata_upsr_fast.spef,$(TOP_FLOW_RUN)/parasitics/fast_1p32V_m40C.spef,))
