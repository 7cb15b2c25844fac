PORT_BUILD := build/upsr_port
PORT_FLOW := flow/upsr_port
PORT_THREADS := 4
PORT_CLOCK_GATE := sg13g2_slgcp_1
PORT_SOURCES := rtl/port/files.f $(shell cat rtl/port/files.f 2>/dev/null)
PORT_SDC := constraints/upsr_port.func.sdc constraints/upsr_port.crossings.sdc
PORT_COMMON := $(PORT_FLOW)/settings.tcl flow/common/stage.tcl $(PORT_SDC)

.PHONY: port-synth port-floorplan port-place port-check port-check-test FORCE

port-synth: $(PORT_BUILD)/synth.v
port-floorplan: $(PORT_BUILD)/5_grid.odb
port-place: $(PORT_BUILD)/placed.png

# A stage runs again only when the content of its inputs changes. Its stamp holds a hash of their
# names and contents and is rewritten only when that hash differs.
define port_stamp
	@mkdir -p $(@D)
	@{ echo $(filter-out FORCE,$^); cat $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(PORT_BUILD)/synth.hash: $(PORT_SOURCES) $(PORT_SDC) tools/synth.tcl FORCE
	$(port_stamp)

$(PORT_BUILD)/synth.v: $(PORT_BUILD)/synth.hash
	$(SYNTHESIS) upsr_port rtl/port/files.f constraints/upsr_port.func.sdc $(PORT_BUILD) $(PORT_THREADS) $(PORT_CLOCK_GATE) \
		> $(PORT_BUILD)/synth.log 2>&1

# stage script, its database, the previous stage's database
define port_stage
$(PORT_BUILD)/$(1).hash: $(3) $(PORT_FLOW)/$(1).tcl $(PORT_COMMON) FORCE
	$$(port_stamp)

$(2): $(PORT_BUILD)/$(1).hash
	$$(LAYOUT) $(PORT_FLOW)/$(1).tcl > $(PORT_BUILD)/$(1).log 2>&1
endef

$(eval $(call port_stage,floorplan,$(PORT_BUILD)/1_floorplan.odb,$(PORT_BUILD)/synth.v))
$(eval $(call port_stage,macros,$(PORT_BUILD)/2_macros.odb,$(PORT_BUILD)/1_floorplan.odb))
$(eval $(call port_stage,pins,$(PORT_BUILD)/3_pins.odb,$(PORT_BUILD)/2_macros.odb))
$(eval $(call port_stage,scan_replace,$(PORT_BUILD)/4_scan.odb,$(PORT_BUILD)/3_pins.odb))
$(eval $(call port_stage,grid,$(PORT_BUILD)/5_grid.odb,$(PORT_BUILD)/4_scan.odb))
$(eval $(call port_stage,place,$(PORT_BUILD)/6_place.odb,$(PORT_BUILD)/5_grid.odb))
$(eval $(call port_stage,scan_stitch,$(PORT_BUILD)/7_stitch.odb,$(PORT_BUILD)/6_place.odb))
$(eval $(call port_stage,report,$(PORT_BUILD)/placed.odb,$(PORT_BUILD)/7_stitch.odb))

$(PORT_BUILD)/placed.png: $(PORT_BUILD)/placed.odb $(PORT_FLOW)/image.tcl
	$(VIEWER) $(PORT_FLOW)/image.tcl > $(PORT_BUILD)/image.log 2>&1

port-check: $(PORT_BUILD)/placed.odb
	CHECK_STAGE=floorplan CHECK_DEF=$(PORT_BUILD)/floorplan.def $(VIEWER) scripts/check_floorplan.tcl
	CHECK_STAGE=placed CHECK_DEF=$(PORT_BUILD)/placed.def $(VIEWER) scripts/check_floorplan.tcl

# The check must fail on a floorplan whose line pin rx_fs has left the west edge.
port-check-test: $(PORT_BUILD)/5_grid.odb
	sed -f tests/cases/upsr_port_pin_moved.sed $(PORT_BUILD)/floorplan.def > $(PORT_BUILD)/pin_moved.def
	! cmp -s $(PORT_BUILD)/floorplan.def $(PORT_BUILD)/pin_moved.def
	! CHECK_STAGE=floorplan CHECK_DEF=$(PORT_BUILD)/pin_moved.def $(VIEWER) scripts/check_floorplan.tcl \
		> $(PORT_BUILD)/pin_moved.log 2>&1
	grep '^FAIL pin sides .*misplaced: rx_fs' $(PORT_BUILD)/pin_moved.log
