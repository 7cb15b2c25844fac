PORT_BUILD := build/upsr_port
PORT_FLOW := flow/upsr_port
PORT_THREADS := 4
PORT_LAYOUT_THREADS := 8
PORT_CLOCK_GATE := sg13g2_slgcp_1
PORT_SOURCES := rtl/port/files.f $(shell cat rtl/port/files.f 2>/dev/null)
PORT_SDC := constraints/upsr_port.func.sdc constraints/upsr_port.crossings.sdc
PORT_COMMON := $(PORT_FLOW)/settings.tcl flow/common/stage.tcl $(PORT_SDC)

export PORT_LAYOUT_THREADS

.PHONY: port-synth port-floorplan port-place port-cts port-route port-eco port-final port-views port-gds port-check port-check-final port-check-test port-engines FORCE

port-synth: $(PORT_BUILD)/synth.v
port-floorplan: $(PORT_BUILD)/5_grid.odb
port-place: $(PORT_BUILD)/placed.png
port-cts: $(PORT_BUILD)/8_cts.odb
port-route: $(PORT_BUILD)/10_route.odb
port-eco: $(PORT_BUILD)/11_eco.odb
port-final: $(PORT_BUILD)/final.odb doc/images/upsr_port.png
port-views: $(PORT_BUILD)/upsr_port.lef $(foreach corner,slow typ fast,$(PORT_BUILD)/upsr_port_$(corner).lib)
port-gds: $(PORT_BUILD)/upsr_port.gds

# synthesis and bench at each accepted engine count
port-engines:
	SYNTHESIS="$(SYNTHESIS)" scripts/engine_sweep.sh 2 3 4

# A stage runs again only when the content of its inputs changes. Its stamp holds a hash of their
# names and contents and is rewritten only when that hash differs.
define port_stamp
	@mkdir -p $(@D)
	@{ echo $(filter-out FORCE,$^); cat $(filter-out FORCE,$^); } | sha256sum > $@.$$$$; \
		if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi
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
$(eval $(call port_stage,scan_stitch,$(PORT_BUILD)/7_stitch.odb,$(PORT_BUILD)/6_place.odb flow/common/spares.tcl))
$(eval $(call port_stage,report,$(PORT_BUILD)/placed.odb,$(PORT_BUILD)/7_stitch.odb flow/common/spares.tcl))
$(eval $(call port_stage,cts,$(PORT_BUILD)/8_cts.odb,$(PORT_BUILD)/placed.odb $(PORT_FLOW)/figures.tcl))
$(eval $(call port_stage,grt,$(PORT_BUILD)/9_grt.odb,$(PORT_BUILD)/8_cts.odb $(PORT_FLOW)/figures.tcl))
$(eval $(call port_stage,route,$(PORT_BUILD)/10_route.odb,$(PORT_BUILD)/9_grt.odb))
$(eval $(call port_stage,eco,$(PORT_BUILD)/11_eco.odb,$(PORT_BUILD)/10_route.odb flow/common/eco.tcl))
$(eval $(call port_stage,final,$(PORT_BUILD)/final.odb,$(PORT_BUILD)/11_eco.odb $(PORT_FLOW)/figures.tcl))
$(eval $(call port_stage,abstract,$(PORT_BUILD)/upsr_port.lef,$(PORT_BUILD)/final.odb))

# Each timing view is written in a session of its own corner.
.SECONDARY: $(foreach corner,slow typ fast,$(PORT_BUILD)/views_$(corner).hash)
$(PORT_BUILD)/views_%.hash: $(PORT_BUILD)/final.odb $(PORT_FLOW)/views.tcl flow/common/parasitics.tcl $(PORT_COMMON) FORCE
	$(port_stamp)

$(PORT_BUILD)/upsr_port_%.lib: $(PORT_BUILD)/views_%.hash
	VIEW_CORNER=$* $(LAYOUT) $(PORT_FLOW)/views.tcl > $(PORT_BUILD)/views_$*.log 2>&1

# picture of the routed partition, without fill
$(PORT_BUILD)/final.png: $(PORT_BUILD)/final.odb $(PORT_FLOW)/final_image.tcl
	$(VIEWER) $(PORT_FLOW)/final_image.tcl > $(PORT_BUILD)/final_image.log 2>&1

doc/images/upsr_port.png: $(PORT_BUILD)/final.png
	cp $< $@

# GDS merged from the final DEF and the kit's layouts of the cells and the RAM
PORT_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
PORT_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
PORT_RAM = RM_IHPSG13_2P_256x16_c2_bm_bist

$(PORT_BUILD)/gds.hash: $(PORT_BUILD)/final.odb flow/common/def_to_gds.py FORCE
	$(port_stamp)

$(PORT_BUILD)/upsr_port.gds: $(PORT_BUILD)/gds.hash
	klayout -zz -rd lyt=$(PORT_PLATFORM)/sg13g2.lyt \
		-rd "lefs=$(PORT_PLATFORM)/lef/sg13g2_tech.lef $(PORT_PLATFORM)/lef/sg13g2_stdcell.lef $(PORT_KIT)/sg13g2_sram/lef/$(PORT_RAM).lef" \
		-rd "gds_files=$(PORT_PLATFORM)/gds/sg13g2_stdcell.gds $(PORT_KIT)/sg13g2_sram/gds/$(PORT_RAM).gds" \
		-rd def_file=$(PORT_BUILD)/final.def -rd top=upsr_port -rd out_file=$@ \
		-r flow/common/def_to_gds.py > $(PORT_BUILD)/gds.log 2>&1

$(PORT_BUILD)/placed.png: $(PORT_BUILD)/placed.odb $(PORT_FLOW)/image.tcl
	$(VIEWER) $(PORT_FLOW)/image.tcl > $(PORT_BUILD)/image.log 2>&1

port-check: $(PORT_BUILD)/placed.odb
	CHECK_STAGE=floorplan CHECK_DEF=$(PORT_BUILD)/floorplan.def $(VIEWER) scripts/check_floorplan.tcl
	CHECK_STAGE=placed CHECK_DEF=$(PORT_BUILD)/placed.def $(VIEWER) scripts/check_floorplan.tcl

# the same checks on the routed partition, whose scan paths also hold hold cells
port-check-final: $(PORT_BUILD)/final.odb
	CHECK_STAGE=placed CHECK_DEF=$(PORT_BUILD)/final.def $(VIEWER) scripts/check_floorplan.tcl

# The check must fail on a floorplan whose line pin rx_fs has left the west edge.
port-check-test: $(PORT_BUILD)/5_grid.odb
	sed -f tests/cases/upsr_port_pin_moved.sed $(PORT_BUILD)/floorplan.def > $(PORT_BUILD)/pin_moved.def
	! cmp -s $(PORT_BUILD)/floorplan.def $(PORT_BUILD)/pin_moved.def
	! CHECK_STAGE=floorplan CHECK_DEF=$(PORT_BUILD)/pin_moved.def $(VIEWER) scripts/check_floorplan.tcl \
		> $(PORT_BUILD)/pin_moved.log 2>&1
	grep '^FAIL pin sides .*misplaced: rx_fs' $(PORT_BUILD)/pin_moved.log
