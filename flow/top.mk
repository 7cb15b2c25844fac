TOP_BUILD := build/sorata_upsr
TOP_FLOW := flow/sorata_upsr
TOP_THREADS := 4
TOP_SDC := constraints/sorata_upsr.func.sdc
TOP_SHIFT_SDC := constraints/sorata_upsr.shift.sdc
TOP_SOURCES := $(wildcard rtl/common/*.v) $(wildcard rtl/top/*.v) rtl/port/upsr_port.v

# views of the hardened partition, whose Liberty cell stands in for its RTL in synthesis
PORT_LEF ?= build/upsr_port/upsr_port.lef
PORT_LIB ?= build/upsr_port/upsr_port_slow.lib

export TOP_BUILD TOP_THREADS TOP_SDC TOP_SHIFT_SDC PORT_LEF PORT_LIB

.PHONY: top-synth top-floorplan top-place top-check

top-synth: $(TOP_BUILD)/synth.v
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-place: $(TOP_BUILD)/placed.png $(TOP_BUILD)/placed_shift.rpt

$(TOP_BUILD)/synth.v: $(TOP_SOURCES) $(TOP_SDC) $(PORT_LIB) $(PORT_LEF) tools/synth.tcl
	mkdir -p $(TOP_BUILD)
	printf '%s\n' $(TOP_SOURCES) > $(TOP_BUILD)/sources.f
	BLOCK_LIBS="$(PORT_LIB)" BLOCK_LEFS="$(PORT_LEF)" \
		$(SYNTHESIS) sorata_upsr $(TOP_BUILD)/sources.f $(TOP_SDC) $(TOP_BUILD) $(TOP_THREADS) \
		> $(TOP_BUILD)/synth.log 2>&1

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/synth.v $(TOP_SDC) $(PORT_LEF) $(PORT_LIB) $(wildcard $(TOP_FLOW)/*.tcl)
	$(LAYOUT) $(TOP_FLOW)/floorplan.tcl > $(TOP_BUILD)/floorplan.log 2>&1

$(TOP_BUILD)/placed.odb: $(TOP_BUILD)/floorplan.odb
	$(LAYOUT) $(TOP_FLOW)/place.tcl > $(TOP_BUILD)/place.log 2>&1

# the placed design held to the shift mode's constraints
$(TOP_BUILD)/placed_shift.rpt: $(TOP_BUILD)/placed.odb $(TOP_SHIFT_SDC)
	$(LAYOUT) $(TOP_FLOW)/shift.tcl > $(TOP_BUILD)/shift.log 2>&1

$(TOP_BUILD)/placed.png: $(TOP_BUILD)/placed.odb
	$(VIEWER) $(TOP_FLOW)/image.tcl > $(TOP_BUILD)/image.log 2>&1

top-check: $(TOP_BUILD)/placed.odb
	$(VIEWER) scripts/check_floorplan_top.tcl
