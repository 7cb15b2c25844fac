# Worst paths, repeaters and wire of the routed top in a build folder. Nothing here is a
# prerequisite, so that make never routes a layout from this target.
FIGURES_BUILD ?= build
FIGURES_REPORT ?= $(FIGURES_BUILD)/sorata_upsr/layout_figures.rpt
FIGURES_PARTS = $(basename $(FIGURES_REPORT)).parts
FIGURES_TOP = $(FIGURES_BUILD)/sorata_upsr
FIGURES_PORT = $(FIGURES_BUILD)/upsr_port
FIGURES_INPUTS = $(FIGURES_TOP)/final.odb $(FIGURES_TOP)/sorata_upsr_slow.spef $(FIGURES_TOP)/sorata_upsr_fast.spef \
	$(FIGURES_PORT)/upsr_port.lef $(FIGURES_PORT)/upsr_port_slow.lib $(FIGURES_PORT)/upsr_port_fast.lib \
	$(TOP_SDC) $(TOP_SHIFT_SDC)
FIGURES_SESSION = TOP_BUILD=$(FIGURES_TOP) PORT_LEF=$(FIGURES_PORT)/upsr_port.lef \
	PORT_LIB=$(FIGURES_PORT)/upsr_port_slow.lib PORT_FAST_LIB=$(FIGURES_PORT)/upsr_port_fast.lib TOP_THREADS=4

.PHONY: layout-figures

# each mode and corner in a session of its own, then the cells and wires
layout-figures:
	@for file in $(FIGURES_INPUTS); do \
		test -s $$file || { echo "FAIL layout figures: missing or empty $$file"; exit 1; }; \
	done
	rm -rf $(FIGURES_PARTS)
	mkdir -p $(FIGURES_PARTS)
	@for session in func.slow func.fast shift.slow shift.fast; do \
		echo "layout figures: paths in $$session"; \
		$(FIGURES_SESSION) FIGURES_PART=paths FIGURES_MODE=$${session%.*} FIGURES_CORNER=$${session#*.} \
			FIGURES_OUT=$(FIGURES_PARTS)/$$session.paths FIGURES_SUMMARY=$(FIGURES_PARTS)/summary \
			$(LAYOUT) scripts/layout_figures.tcl > $(FIGURES_PARTS)/$$session.log 2>&1 || \
			{ tail -3 $(FIGURES_PARTS)/$$session.log; echo "FAIL layout figures: $$session"; exit 1; }; \
		test -s $(FIGURES_PARTS)/$$session.paths || { echo "FAIL layout figures: no paths in $$session"; exit 1; }; \
	done
	@echo "layout figures: cells and wires"
	@$(FIGURES_SESSION) FIGURES_PART=layout FIGURES_MODE=func FIGURES_CORNER=slow FIGURES_OUT=$(FIGURES_PARTS)/layout \
		$(LAYOUT) scripts/layout_figures.tcl > $(FIGURES_PARTS)/layout.log 2>&1 || \
		{ tail -3 $(FIGURES_PARTS)/layout.log; echo "FAIL layout figures: cells and wires"; exit 1; }
	@test -s $(FIGURES_PARTS)/layout || { echo "FAIL layout figures: no cells and wires"; exit 1; }
	@test `wc -l < $(FIGURES_PARTS)/summary` -eq 8 || { echo "FAIL layout figures: not 8 worst paths"; exit 1; }
	@{ echo "Layout figures of the routed top in $(FIGURES_BUILD), scripts at `git describe --always --dirty 2>/dev/null || echo unknown`"; \
		echo; echo "inputs (sha256)"; sha256sum $(FIGURES_INPUTS); \
		echo; echo "Worst paths"; echo; \
		printf '%-5s %-6s %-5s %-14s %8s %6s %-40s %3s %3s  %s\n' mode corner check group slack slew "largest slew at" buf inv \
			"startpoint -> endpoint, repeater masters on the data path"; \
		cat $(FIGURES_PARTS)/summary; echo; echo; \
		cat $(foreach session,func.slow func.fast shift.slow shift.fast,$(FIGURES_PARTS)/$(session).paths); \
		cat $(FIGURES_PARTS)/layout; } > $(FIGURES_REPORT)
	@echo "layout figures: $(FIGURES_REPORT)"
