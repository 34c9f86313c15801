SYNTH_EXE  := gatesyn
ROUTER_EXE := /usr/local/bin/laypnr
EQUIV_EXE  := eqcheck
SIM_EXE    := poppy

TOOLS_DIR  := $(ROOT)/tools
TOOL_VERSIONS = $(shell $(SYNTH_EXE) --version; $(ROUTER_EXE) -version; $(EQUIV_EXE) --version; $(SIM_EXE) --version)

# synthesis: $(1) output folder, $(2) SDC or none, $(3) 1 for the count by unit,
# $(4) modules left as black boxes, $(5) top if not $(TOP). A netlist with
# black boxes is not counted
define run_synthesis
	rm -rf $(1)/stages $(1)/hints
	mkdir -p $(1)/reports
	cd $(ROOT) && \
	SYNTH_TOP=$(or $(5),$(TOP)) \
	SYNTH_OUT=$(1) \
	SYNTH_REPORTS=$(1)/reports \
	SYNTH_THREADS=$(THREADS) \
	SYNTH_CELL_LIBS="$(SYNTH_CELL_LIBS)" \
	SYNTH_MACRO_LIBS="$(MACRO_LIBS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_RTL="$(RTL_FILES)" \
	SYNTH_SDC=$(2) \
	SYNTH_SDC_DIR=$(SIGNOFF_HELPERS) \
	SYNTH_BY_UNIT=$(3) \
	SYNTH_LIKE=$(SYNTH_LIKE) \
	SYNTH_BLACKBOX="$(4)" \
	$(SYNTH_EXE) $(TOOLS_DIR)/synth.tcl > $(1)/synth.log 2>&1 || \
	  { tail -40 $(1)/synth.log; exit 1; }
	[ "$(3)" = 1 ] || [ -n "$(strip $(4))" ] || $(SYNTH_EXE) counts $(addprefix --lib ,$(SYNTH_CELL_LIBS)) $(addprefix --macro-lib ,$(MACRO_LIBS)) \
	  --top $(or $(5),$(TOP)) -o $(1)/reports/synth_counts.txt $(1)/synth.v
endef

# synthesis of a combinational netlist alone: $(1) output folder, $(2) top, $(3) sources
define run_logic_synthesis
	mkdir -p $(1)
	cd $(ROOT) && SYNTH_TOP=$(2) SYNTH_OUT=$(1) SYNTH_CELL_LIBS="$(SYNTH_CELL_LIBS)" \
	  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_RTL="$(3)" \
	  $(SYNTH_EXE) $(TOOLS_DIR)/synth_logic.tcl > $(1)/synth.log 2>&1 || { tail -40 $(1)/synth.log; exit 1; }
endef

# the router as the flow's OpenROAD, and for the project's own scripts
FLOW_TOOL_VARS = OPENROAD_EXE=$(ROUTER_EXE) NUM_CORES=$(THREADS)
ROUTER = $(ROUTER_EXE) -exit -no_init -threads $(THREADS)

# equivalence of a netlist with the RTL: $(1) netlist, $(2) work folder.
# the checker refuses links and inputs in its own folder, so it runs in the
# resolved folder with the inputs one level below
define run_equivalence
	rm -rf $(2) && mkdir -p $(2)/in
	$(SYNTH_EXE) ref --top $(TOP) $(addprefix --lib ,$(SYNTH_CELL_LIBS) $(MACRO_LIBS)) \
	  --remove-port scan_out --findings $(2)/in/findings.txt \
	  -o $(2)/in/ref.v $(RTL_FILES) > $(2)/ref.log 2>&1 || { tail -20 $(2)/ref.log; exit 1; }
	python3 $(TOOLS_DIR)/remove_port.py $(TOP) scan_out $(1) $(2)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(2)/in/stages
	python3 $(TOOLS_DIR)/eqcheck_job.py --work $(2) --top $(TOP) \
	  --libs "$(SYNTH_CELL_LIBS) $(MACRO_LIBS)" \
	  --clocks "$(CLOCK_PORTS)" --hold "scan_en=0" \
	  --ignore "$(EQUIV_IGNORED_CELLS)" --wall $(EQUIV_WALL_S) --threads $(THREADS) \
	  --findings $(2)/in/findings.txt > $(2)/job.yaml
	cd $(2) && $(EQUIV_EXE) --config job.yaml > check.log 2>&1; \
	  status=$$?; tail -15 check.log; \
	  if [ $$status -ne 0 ]; then echo "equivalence: exit $$status, not proved"; exit 1; fi
endef

SIMULATE = $(SIM_EXE) sim

# the flow's own checks, read from the router's logs and reports
FLOW_CHECKS = python3 $(TOOLS_DIR)/flow_checks.py
