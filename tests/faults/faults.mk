.PHONY: synth-def gate-enable-astray

# Both read and write under build/, run with tools/tools.mk for the layout command.

# the synthesized partition as an unplaced DEF in place of the routed one
synth-def:
	$(LAYOUT) tests/faults/synth_def.tcl > build/upsr_port/synth_def.log 2>&1

# the routed top with one root gate enabled from another gate's register
gate-enable-astray:
	$(LAYOUT) tests/faults/gate_enable_astray.tcl > build/sorata_upsr/gate_enable_astray.log 2>&1
