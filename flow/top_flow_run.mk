# The top's sign-off run empties its folder when it starts, so checks that run inside it read the
# flow's routed netlist and extraction of each corner instead, laid out as in a sign-off run.
TOP_FLOW_RUN := build/checks_sta/top_flow
TOP_FLOW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

.PHONY: top-flow-run

top-flow-run: $(TOP_FLOW_RUN)/layout/final.v $(foreach corner,$(TOP_FLOW_CORNERS),$(TOP_FLOW_RUN)/parasitics/$(corner).spef)

$(TOP_FLOW_RUN)/layout/final.v: build/sorata_upsr/final.v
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
