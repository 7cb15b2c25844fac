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

$(PORT_FLOW_RUN)/parasitics/typ_1p20V_25C.spef: build/upsr_port/upsr_port.spef
	mkdir -p $(@D)
	cp $< $@

$(PORT_FLOW_RUN)/parasitics/slow_1p08V_125C.spef: build/upsr_port/upsr_port.spef flow/common/parasitics.tcl
	mkdir -p $(@D)
	echo 'source flow/common/parasitics.tcl; scale_spef $< $@ [dict get $$::capacitance_factors slow]' | tclsh

$(PORT_FLOW_RUN)/parasitics/fast_1p32V_m40C.spef: build/upsr_port/upsr_port.spef flow/common/parasitics.tcl
	mkdir -p $(@D)
	echo 'source flow/common/parasitics.tcl; scale_spef $< $@ [dict get $$::capacitance_factors fast]' | tclsh

# top
$(TOP_FLOW_RUN)/layout/final.v: $(IDLE_BUILD)/sorata_upsr.v
	mkdir -p $(@D)
	cp $< $@

$(TOP_FLOW_RUN)/parasitics/slow_1p08V_125C.spef: build/sorata_upsr/sorata_upsr_slow.spef
	mkdir -p $(@D)
	cp $< $@

$(TOP_FLOW_RUN)/parasitics/typ_1p20V_25C.spef: build/sorata_upsr/sorata_upsr.spef
	mkdir -p $(@D)
	cp $< $@

$(TOP_FLOW_RUN)/parasitics/fast_1p32V_m40C.spef: build/sorata_upsr/sorata_upsr_fast.spef
	mkdir -p $(@D)
	cp $< $@
