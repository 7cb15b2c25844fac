.PHONY: synth-def gate-enable-astray gate-enable-depth

# Both read and write under build/, run with tools/tools.mk for the layout command.

# the synthesized partition as an unplaced DEF in place of the routed one
synth-def:
	$(LAYOUT) tests/faults/synth_def.tcl > build/upsr_port/synth_def.log 2>&1

# the routed top with one root gate enabled from another gate's register
gate-enable-astray:
	$(LAYOUT) tests/faults/gate_enable_astray.tcl > build/sorata_upsr/gate_enable_astray.log 2>&1

# The top's floorplan stage on a copy of its synthesized netlist, which a fault may alter first. The
# netlist and the partition's views are taken as they are, since make would otherwise synthesize
# the copy again or rebuild the partition wherever its stamps are older. The stage writes only to
# its log, so the log's last lines are printed when it stops.
DEPTH_BUILD ?= build/gate_enable_depth
DEPTH_NETLIST ?= build/sorata_upsr/synth.v
PORT_LEF ?= build/upsr_port/upsr_port.lef
PORT_LIB ?= build/upsr_port/upsr_port_slow.lib

$(DEPTH_BUILD)/synth.v: $(DEPTH_NETLIST)
	mkdir -p $(@D)
	cp $< $@

gate-enable-depth: $(DEPTH_BUILD)/synth.v
	$(MAKE) -o $< -o $(PORT_LEF) -o $(PORT_LIB) TOP_BUILD=$(DEPTH_BUILD) TOP_THREADS=4 top-floorplan \
		|| { tail -n 3 $(DEPTH_BUILD)/floorplan.log; exit 1; }
