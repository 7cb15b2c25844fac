HANDOFF_BUILD := build/handoff
HANDOFF_FLOW := flow/handoff

# This file is read ahead of port.mk and top.mk, so it names their folders and views itself.
HANDOFF_PORT := build/upsr_port
HANDOFF_TOP := build/sorata_upsr
PORT_TYP_LIB ?= $(HANDOFF_PORT)/upsr_port_typ.lib

export PORT_TYP_LIB

.PHONY: handoff handoff-port handoff-top

handoff: handoff-port handoff-top
handoff-port: $(HANDOFF_BUILD)/upsr_port/manifest.rst
handoff-top: $(HANDOFF_BUILD)/sorata_upsr/manifest.rst

# files that a stage writes beside its database
$(HANDOFF_PORT)/final.v $(HANDOFF_PORT)/final.def $(HANDOFF_PORT)/upsr_port.spef: $(HANDOFF_PORT)/final.odb
$(HANDOFF_TOP)/final.v $(HANDOFF_TOP)/final.def $(HANDOFF_TOP)/sorata_upsr.func.sdc: $(HANDOFF_TOP)/final.odb
$(HANDOFF_TOP)/sorata_upsr.spef $(HANDOFF_TOP)/sorata_upsr_slow.spef $(HANDOFF_TOP)/sorata_upsr_fast.spef: $(HANDOFF_TOP)/final.odb
$(HANDOFF_TOP)/sorata_upsr.shift.sdc: $(HANDOFF_TOP)/final_shift.rpt

# partition parasitics at slow and fast, scaled from the nominal extraction as sign-off scales its own
.SECONDARY: $(foreach corner,slow fast,$(HANDOFF_PORT)/spef_$(corner).hash)
$(HANDOFF_PORT)/spef_%.hash: $(HANDOFF_PORT)/upsr_port.spef $(HANDOFF_FLOW)/scale_spef.tcl FORCE
	$(port_stamp)

$(HANDOFF_PORT)/upsr_port_%.spef: $(HANDOFF_PORT)/spef_%.hash
	tclsh $(HANDOFF_FLOW)/scale_spef.tcl $* $(HANDOFF_PORT)/upsr_port.spef $@ > $(HANDOFF_PORT)/spef_$*.log 2>&1

# partition constraints of each mode, written from the routed database with the mean clock arrival resolved
.SECONDARY: $(foreach mode,func shift,$(HANDOFF_PORT)/sdc_$(mode).hash)
$(HANDOFF_PORT)/sdc_%.hash: $(HANDOFF_PORT)/final.odb $(HANDOFF_PORT)/upsr_port.spef $(HANDOFF_FLOW)/port_sdc.tcl \
		constraints/upsr_port.%.sdc flow/upsr_port/settings.tcl flow/common/stage.tcl constraints/upsr_port.crossings.sdc FORCE
	$(port_stamp)

$(HANDOFF_PORT)/upsr_port.%.sdc: $(HANDOFF_PORT)/sdc_%.hash
	HANDOFF_MODE=$* $(LAYOUT) $(HANDOFF_FLOW)/port_sdc.tcl > $(HANDOFF_PORT)/sdc_$*.log 2>&1

# The top's typical view comes from the rule of the other two. Each view also reruns when the
# partition's view of its corner changes.
.SECONDARY: $(HANDOFF_TOP)/handoff_typ.hash
$(HANDOFF_TOP)/handoff_slow.hash: $(HANDOFF_PORT)/upsr_port_slow.lib
$(HANDOFF_TOP)/handoff_typ.hash: $(PORT_TYP_LIB)
$(HANDOFF_TOP)/handoff_fast.hash: $(HANDOFF_PORT)/upsr_port_fast.lib

# hand-off name, file in the build, make target that builds it
HANDOFF_PORT_FILES := \
	upsr_port.gds $(HANDOFF_PORT)/upsr_port.gds port-gds \
	upsr_port.lef $(HANDOFF_PORT)/upsr_port.lef port-views \
	upsr_port_slow_1p08V_125C.lib $(HANDOFF_PORT)/upsr_port_slow.lib port-views \
	upsr_port_typ_1p20V_25C.lib $(HANDOFF_PORT)/upsr_port_typ.lib port-views \
	upsr_port_fast_1p32V_m40C.lib $(HANDOFF_PORT)/upsr_port_fast.lib port-views \
	upsr_port.v $(HANDOFF_PORT)/final.v port-final \
	upsr_port_slow_1p08V_125C.spef $(HANDOFF_PORT)/upsr_port_slow.spef handoff-port \
	upsr_port_typ_1p20V_25C.spef $(HANDOFF_PORT)/upsr_port.spef port-final \
	upsr_port_fast_1p32V_m40C.spef $(HANDOFF_PORT)/upsr_port_fast.spef handoff-port \
	upsr_port.func.sdc $(HANDOFF_PORT)/upsr_port.func.sdc handoff-port \
	upsr_port.shift.sdc $(HANDOFF_PORT)/upsr_port.shift.sdc handoff-port \
	upsr_port.odb $(HANDOFF_PORT)/final.odb port-final \
	upsr_port.def $(HANDOFF_PORT)/final.def port-final

HANDOFF_TOP_FILES := \
	sorata_upsr.gds $(HANDOFF_TOP)/final.gds top-gds \
	sorata_upsr.lef $(HANDOFF_TOP)/sorata_upsr.lef top-views \
	sorata_upsr_slow_1p08V_125C.lib $(HANDOFF_TOP)/sorata_upsr_slow.lib top-views \
	sorata_upsr_typ_1p20V_25C.lib $(HANDOFF_TOP)/sorata_upsr_typ.lib handoff-top \
	sorata_upsr_fast_1p32V_m40C.lib $(HANDOFF_TOP)/sorata_upsr_fast.lib top-views \
	sorata_upsr.v $(HANDOFF_TOP)/final.v top-final \
	sorata_upsr_slow_1p08V_125C.spef $(HANDOFF_TOP)/sorata_upsr_slow.spef top-final \
	sorata_upsr_typ_1p20V_25C.spef $(HANDOFF_TOP)/sorata_upsr.spef top-final \
	sorata_upsr_fast_1p32V_m40C.spef $(HANDOFF_TOP)/sorata_upsr_fast.spef top-final \
	sorata_upsr.func.sdc $(HANDOFF_TOP)/sorata_upsr.func.sdc top-final \
	sorata_upsr.shift.sdc $(HANDOFF_TOP)/sorata_upsr.shift.sdc top-final \
	sorata_upsr.odb $(HANDOFF_TOP)/final.odb top-final \
	sorata_upsr.def $(HANDOFF_TOP)/final.def top-final

# A copy is rewritten only when its content differs, so that the manifest follows the content.
define handoff_copy
$(1): $(2)
	@mkdir -p $$(@D)
	cmp -s $$< $$@ || cp $$< $$@
endef

handoff_names = $(foreach name,$(call handoff_column,1,$(2)),$(HANDOFF_BUILD)/$(1)/$(name))
handoff_column = $(foreach index,$(shell seq $(1) 3 $(words $(2))),$(word $(index),$(2)))

$(foreach index,$(shell seq 1 3 $(words $(HANDOFF_PORT_FILES))),$(eval $(call handoff_copy,\
	$(HANDOFF_BUILD)/upsr_port/$(word $(index),$(HANDOFF_PORT_FILES)),$(word $(shell expr $(index) + 1),$(HANDOFF_PORT_FILES)))))
$(foreach index,$(shell seq 1 3 $(words $(HANDOFF_TOP_FILES))),$(eval $(call handoff_copy,\
	$(HANDOFF_BUILD)/sorata_upsr/$(word $(index),$(HANDOFF_TOP_FILES)),$(word $(shell expr $(index) + 1),$(HANDOFF_TOP_FILES)))))

# The commit is kept in a stamp that changes only with it, and every manifest names it.
$(HANDOFF_BUILD)/commit.txt: FORCE
	@mkdir -p $(@D)
	@git describe --always --dirty > $@.$$$$; \
		if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(HANDOFF_BUILD)/upsr_port/manifest.rst: $(call handoff_names,upsr_port,$(HANDOFF_PORT_FILES)) \
		$(HANDOFF_BUILD)/commit.txt $(HANDOFF_FLOW)/manifest.py
	python3 $(HANDOFF_FLOW)/manifest.py --level upsr_port --commit $$(cat $(HANDOFF_BUILD)/commit.txt) \
		--output $@ $(HANDOFF_PORT_FILES)

$(HANDOFF_BUILD)/sorata_upsr/manifest.rst: $(call handoff_names,sorata_upsr,$(HANDOFF_TOP_FILES)) \
		$(HANDOFF_BUILD)/commit.txt $(HANDOFF_FLOW)/manifest.py
	python3 $(HANDOFF_FLOW)/manifest.py --level sorata_upsr --commit $$(cat $(HANDOFF_BUILD)/commit.txt) \
		--output $@ $(HANDOFF_TOP_FILES)

# The top's timing views against flat timing of both levels, with the stitched parasitics of the
# sign-off runs (PORT_RUN, TOP_RUN). VIEW_SOURCE=own times the top by the partition's view instead.
VIEW_CHECK_BUILD := build/view_check
VIEW_SOURCE ?= flat
VIEW_CORNERS := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
VIEW_LIBS := $(foreach pair,$(VIEW_CORNERS),$(HANDOFF_BUILD)/sorata_upsr/sorata_upsr_$(lastword $(subst :, ,$(pair))).lib)

.PHONY: view-check view-check-test

view-check: $(VIEW_LIBS)
	mkdir -p $(VIEW_CHECK_BUILD)
	status=0; \
	for pair in $(VIEW_CORNERS); do \
		corner=$${pair%%:*}; \
		log=$(VIEW_CHECK_BUILD)/$(VIEW_SOURCE)_$$corner.log; \
		if [ $(VIEW_SOURCE) = flat ]; then \
			$(MAKE) --no-print-directory $(FLAT_SPEF_DIR)/$${pair#*:}.spef > $(VIEW_CHECK_BUILD)/stitch_$$corner.log 2>&1 || \
				{ echo "FAIL $$corner view check: no stitched parasitics from $(TOP_RUN) and $(PORT_RUN)"; status=1; continue; }; \
		fi; \
		VIEW_CORNER=$$corner VIEW_SOURCE=$(VIEW_SOURCE) HANDOFF_DIR=$(HANDOFF_BUILD) \
			$(TIMER) scripts/view_check.tcl > $$log 2>&1 || status=1; \
		grep -E '^(PASS|FAIL) ' $$log || { echo "FAIL $$corner view check: no result, see $$log"; status=1; }; \
	done; \
	exit $$status

# The check must fail on a slow view whose sys_clk insertion and fab_sof clock-to-output were moved
# 10 ns late, where the other clocks still pass, on a view that is not there and on a sign-off run
# without its netlist.
view-check-test: $(HANDOFF_BUILD)/sorata_upsr/sorata_upsr_slow_1p08V_125C.lib
	mkdir -p $(VIEW_CHECK_BUILD)
	sed -f tests/cases/view_check_late_arcs.sed $< > $(VIEW_CHECK_BUILD)/late_arcs.lib
	! cmp -s $< $(VIEW_CHECK_BUILD)/late_arcs.lib
	! VIEW_CORNER=slow VIEW_SOURCE=$(VIEW_SOURCE) VIEW_LIB=$(VIEW_CHECK_BUILD)/late_arcs.lib \
		$(TIMER) scripts/view_check.tcl > $(VIEW_CHECK_BUILD)/late_arcs.log 2>&1
	grep -E '^FAIL slow latency sys_clk max rise .* difference \+(9|10)\.' $(VIEW_CHECK_BUILD)/late_arcs.log
	grep -E '^FAIL slow clock-to-output max fab_sof \(sys_clk\) .* difference \+(9|10)\.' $(VIEW_CHECK_BUILD)/late_arcs.log
	grep -E '^PASS slow latency hclk max rise ' $(VIEW_CHECK_BUILD)/late_arcs.log
	! VIEW_CORNER=slow VIEW_SOURCE=$(VIEW_SOURCE) VIEW_LIB=$(VIEW_CHECK_BUILD)/no_view.lib \
		$(TIMER) scripts/view_check.tcl > $(VIEW_CHECK_BUILD)/no_view.log 2>&1
	grep -E '^FAIL slow view .*no_view.lib' $(VIEW_CHECK_BUILD)/no_view.log
	! VIEW_CORNER=slow VIEW_SOURCE=flat PORT_RUN=$(VIEW_CHECK_BUILD)/no_run \
		$(TIMER) scripts/view_check.tcl > $(VIEW_CHECK_BUILD)/no_run.log 2>&1
	grep -E '^FAIL slow flat timing: no partition netlist at $(VIEW_CHECK_BUILD)/no_run/' $(VIEW_CHECK_BUILD)/no_run.log
