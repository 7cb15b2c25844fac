TOP_BUILD := build/sorata_upsr
TOP_FLOW := flow/sorata_upsr
TOP_THREADS := 8
TOP_SYNTH_THREADS := 4
TOP_CLOCK_GATE := sg13g2_slgcp_1
TOP_SDC := constraints/sorata_upsr.func.sdc
TOP_SHIFT_SDC := constraints/sorata_upsr.shift.sdc
TOP_SOURCES := $(wildcard rtl/common/*.v) $(wildcard rtl/top/*.v) rtl/port/upsr_port.v
TOP_COMMON := $(TOP_FLOW)/views.tcl $(TOP_FLOW)/query.tcl flow/common/parasitics.tcl $(TOP_SDC)

# views of the hardened partition, whose Liberty cell stands in for its RTL in synthesis
PORT_LEF ?= build/upsr_port/upsr_port.lef
PORT_LIB ?= build/upsr_port/upsr_port_slow.lib
PORT_FAST_LIB ?= build/upsr_port/upsr_port_fast.lib
PORT_GDS ?= build/upsr_port/upsr_port.gds

export TOP_BUILD TOP_THREADS TOP_SDC TOP_SHIFT_SDC PORT_LEF PORT_LIB PORT_FAST_LIB

.PHONY: top-synth top-floorplan top-place top-cts top-route top-eco top-final top-gds top-views top-check top-check-final \
	wire-over-partitions

top-synth: $(TOP_BUILD)/synth.v
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-place: $(TOP_BUILD)/placed.png $(TOP_BUILD)/placed_shift.rpt $(TOP_BUILD)/floorplan_placed.rpt
top-cts: $(TOP_BUILD)/cts.odb
top-route: $(TOP_BUILD)/route.odb
top-eco: $(TOP_BUILD)/eco.odb
top-final: $(TOP_BUILD)/final.odb $(TOP_BUILD)/final_shift.rpt $(TOP_BUILD)/floorplan_final.rpt doc/images/sorata_upsr.png
top-gds: $(TOP_BUILD)/final.gds
top-views: $(TOP_BUILD)/sorata_upsr.lef $(foreach corner,slow fast,$(TOP_BUILD)/sorata_upsr_$(corner).lib)

# A stage runs again only when the content of its inputs changes. Its stamp holds a hash of their
# names and contents and is rewritten only when that hash differs.
define top_stamp
	@mkdir -p $(@D)
	@{ echo $(filter-out FORCE,$^); cat $(filter-out FORCE,$^); } | sha256sum > $@.$$$$; \
		if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi
endef

$(TOP_BUILD)/synth.hash: $(TOP_SOURCES) $(TOP_SDC) $(PORT_LIB) $(PORT_LEF) tools/synth.tcl FORCE
	$(top_stamp)

$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.hash
	printf '%s\n' $(TOP_SOURCES) > $(TOP_BUILD)/sources.f
	BLOCK_LIBS="$(PORT_LIB)" BLOCK_LEFS="$(PORT_LEF)" \
		$(SYNTHESIS) sorata_upsr $(TOP_BUILD)/sources.f $(TOP_SDC) $(TOP_BUILD) $(TOP_SYNTH_THREADS) $(TOP_CLOCK_GATE) \
		> $(TOP_BUILD)/synth.log 2>&1

# stage script, its database, the inputs beside the stage's scripts
define top_stage
$(TOP_BUILD)/$(1).hash: $(3) $(TOP_FLOW)/$(1).tcl $(TOP_COMMON) FORCE
	$$(top_stamp)

$(2): $(TOP_BUILD)/$(1).hash
	$$(LAYOUT) $(TOP_FLOW)/$(1).tcl > $(TOP_BUILD)/$(1).log 2>&1
endef

$(eval $(call top_stage,floorplan,$(TOP_BUILD)/floorplan.odb,$(TOP_BUILD)/synth.v $(PORT_LEF) $(PORT_LIB) \
	$(addprefix $(TOP_FLOW)/,scan_replace.tcl clock_gates.tcl pins.tcl grid.tcl)))
$(eval $(call top_stage,place,$(TOP_BUILD)/placed.odb,$(TOP_BUILD)/floorplan.odb \
	$(addprefix $(TOP_FLOW)/,scan_stitch.tcl west_strip.tcl sequencer.tcl report.tcl) flow/common/spares.tcl))
$(eval $(call top_stage,cts,$(TOP_BUILD)/cts.odb,$(TOP_BUILD)/placed.odb $(PORT_FAST_LIB) \
	$(addprefix $(TOP_FLOW)/,trunk.tcl figures.tcl)))
$(eval $(call top_stage,grt,$(TOP_BUILD)/grt.odb,$(TOP_BUILD)/cts.odb $(TOP_FLOW)/figures.tcl))
$(eval $(call top_stage,route,$(TOP_BUILD)/route.odb,$(TOP_BUILD)/grt.odb $(TOP_FLOW)/figures.tcl))
$(eval $(call top_stage,eco,$(TOP_BUILD)/eco.odb,$(TOP_BUILD)/route.odb $(TOP_FLOW)/figures.tcl flow/common/eco.tcl))
$(eval $(call top_stage,final,$(TOP_BUILD)/final.odb,$(TOP_BUILD)/eco.odb $(TOP_FLOW)/figures.tcl))

# each mode in a session of its own: the placed design and the routed one in the shift mode,
# whose constraints are written out with the functional ones
$(eval $(call top_stage,shift,$(TOP_BUILD)/placed_shift.rpt,$(TOP_BUILD)/placed.odb $(TOP_SHIFT_SDC)))
$(eval $(call top_stage,final_shift,$(TOP_BUILD)/final_shift.rpt,$(TOP_BUILD)/final.odb $(TOP_SHIFT_SDC)))

# hand-off views of the routed top: Liberty of each sign-off corner, each in a session of its own,
# and the abstract with the slow one
.SECONDARY: $(foreach corner,slow fast,$(TOP_BUILD)/handoff_$(corner).hash)
$(TOP_BUILD)/handoff_%.hash: $(TOP_BUILD)/final.odb $(TOP_FLOW)/handoff.tcl $(TOP_COMMON) FORCE
	$(top_stamp)

$(TOP_BUILD)/sorata_upsr_%.lib: $(TOP_BUILD)/handoff_%.hash
	VIEW_CORNER=$* $(LAYOUT) $(TOP_FLOW)/handoff.tcl > $(TOP_BUILD)/handoff_$*.log 2>&1

$(TOP_BUILD)/sorata_upsr.lef: $(TOP_BUILD)/sorata_upsr_slow.lib

$(TOP_BUILD)/placed.png: $(TOP_BUILD)/placed.odb $(TOP_FLOW)/image.tcl
	$(VIEWER) $(TOP_FLOW)/image.tcl > $(TOP_BUILD)/image.log 2>&1

# picture of the routed top, without fill
$(TOP_BUILD)/final_image.hash: $(TOP_BUILD)/final.odb $(TOP_FLOW)/final_image.tcl FORCE
	$(top_stamp)

$(TOP_BUILD)/final.png: $(TOP_BUILD)/final_image.hash
	$(VIEWER) $(TOP_FLOW)/final_image.tcl > $(TOP_BUILD)/final_image.log 2>&1

doc/images/sorata_upsr.png: $(TOP_BUILD)/final.png
	cp $< $@

# GDS merged from the final DEF, the partition's GDS and the kit's layouts of the cells and the RAM
TOP_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
TOP_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
TOP_RAM = RM_IHPSG13_2P_256x32_c2_bm_bist

$(TOP_BUILD)/gds.hash: $(TOP_BUILD)/final.odb $(PORT_GDS) $(PORT_LEF) flow/common/def_to_gds.py FORCE
	$(top_stamp)

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/gds.hash
	klayout -zz -rd lyt=$(TOP_PLATFORM)/sg13g2.lyt \
		-rd "lefs=$(TOP_PLATFORM)/lef/sg13g2_tech.lef $(TOP_PLATFORM)/lef/sg13g2_stdcell.lef $(TOP_KIT)/sg13g2_sram/lef/$(TOP_RAM).lef $(PORT_LEF)" \
		-rd "gds_files=$(TOP_PLATFORM)/gds/sg13g2_stdcell.gds $(TOP_KIT)/sg13g2_sram/gds/$(TOP_RAM).gds $(PORT_GDS)" \
		-rd def_file=$(TOP_BUILD)/final.def -rd top=sorata_upsr -rd out_file=$@ \
		-r flow/common/def_to_gds.py > $(TOP_BUILD)/gds.log 2>&1

# floorplan check of the placed top, which the tree waits for, and of the routed one, whose scan
# paths also hold hold cells
define floorplan_check
$(TOP_BUILD)/floorplan_$(1).hash: $(2) scripts/check_floorplan_top.tcl $(TOP_FLOW)/sequencer.tcl FORCE
	$$(top_stamp)

$(TOP_BUILD)/floorplan_$(1).rpt: $(TOP_BUILD)/floorplan_$(1).hash
	CHECK_DEF=$(3) $$(VIEWER) scripts/check_floorplan_top.tcl > $$@.log 2>&1 \
		|| { grep -v '^ok' $$@.log | tail -n 20; exit 1; }
	mv $$@.log $$@
endef
$(eval $(call floorplan_check,placed,$(TOP_BUILD)/placed.odb,$(TOP_BUILD)/placed.def))
$(eval $(call floorplan_check,final,$(TOP_BUILD)/final.odb,$(TOP_BUILD)/final.def))
$(TOP_BUILD)/cts.hash: | $(TOP_BUILD)/floorplan_placed.rpt

top-check: $(TOP_BUILD)/floorplan_placed.rpt
	grep -v '^ok' $<

top-check-final: $(TOP_BUILD)/floorplan_final.rpt
	grep -v '^ok' $<

# The top's own wire over each partition, by layer. The database is not a prerequisite, so that
# make never routes the top from here.
WIRE_DB ?= $(TOP_BUILD)/final.odb
WIRE_REPORT ?= $(TOP_BUILD)/wire_over_partitions.rpt
export WIRE_DB

wire-over-partitions:
	test -f $(WIRE_DB) || { echo "FAIL wire over partitions: no database at $(WIRE_DB)"; exit 1; }
	$(LAYOUT) scripts/wire_over_partitions.tcl > $(WIRE_REPORT) 2>&1; status=$$?; \
		cat $(WIRE_REPORT); exit $$status
