# hand-off views of the routed block
VIEWS          ?= $(BUILD)/views
VIEW_CORNERS   := ss tt ff
VIEW_MODES     := $(MODES)
VIEW_TIMING    := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))
FINAL_DB       ?= $(ORFS_RESULTS)/6_final.odb
FINAL_DEF      ?= $(BUILD)/final.def
FINAL_GDS      ?= $(BUILD)/final.gds
FLOORPLAN_JSON ?= $(BUILD)/floorplan/floorplan.json
SCAN_RECORD    ?= $(BUILD)/scan/scan_chains.txt
TECH_LEF       := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
RCX_RULES      := $(PLATFORM_DIR)/rcx_patterns.rules
PHYSICAL_CELLS := TAPCELL* FILLER* DECAP*
TYPICAL_LIBS    = $(strip $(call cell_libs,TT,$(FLOW_VT))) $(MACRO_LIBS)
view_libs       = $(if $(filter ss,$(1)),$(TIMING_LIBS),$(if $(filter ff,$(1)),$(FAST_LIBS),$(TYPICAL_LIBS)))
view_mode       = $(word 1,$(subst _, ,$(1)))
view_corner     = $(word 2,$(subst _, ,$(1)))

# $(1) log, $(2) command; the log's tail is shown when the command fails
define logged
	cd $(ROOT) && $(2) > $(1) 2>&1 || { tail -20 $(1); exit 1; }
endef

# constraints as the top reads them: the same files without the driving
# cell, which belongs to the top and must not enter a view's arcs
# (a speed grade's mode files, in their own folder, read release 1.0's)
VIEW_SDC_SOURCES := $(sort $(wildcard constraints/*.sdc $(MODE_SDC_DIR)/*.sdc))
VIEW_SDC_DIR     := $(VIEWS)/$(MODE_SDC_DIR)
$(VIEW_SDC_DIR)/vpu_func.sdc: $(VIEW_SDC_SOURCES)
	rm -rf $(VIEWS)/constraints && mkdir -p $(VIEW_SDC_DIR)
	for file in $(VIEW_SDC_SOURCES); do grep -v '^ *set_driving_cell' $$file > $(VIEWS)/$$file; done
	! grep -l set_driving_cell $(sort $(VIEWS)/constraints/*.sdc $(VIEW_SDC_DIR)/*.sdc)

# parasitics, both netlists and the raw abstract from one session. The kit
# has one set of extraction rules, so every corner gets the same SPEF
$(VIEWS)/vpu_tt.spef: $(FINAL_DB) flow/hooks/views.tcl
	mkdir -p $(VIEWS)
	$(call logged,$(VIEWS)/physical.log,VIEW_STEP=physical VIEW_DIR=$(VIEWS) FINAL_DB=$(FINAL_DB) \
	  RCX_RULES=$(RCX_RULES) PHYSICAL_CELLS="$(PHYSICAL_CELLS)" $(ROUTER) flow/hooks/views.tcl)
	mv $(VIEWS)/vpu.spef $@
	cp $@ $(VIEWS)/vpu_ss.spef
	cp $@ $(VIEWS)/vpu_ff.spef

$(VIEWS)/vpu.lef: $(VIEWS)/vpu_tt.spef $(FLOORPLAN_JSON) flow/hooks/abstract_lef.py
	python3 flow/hooks/abstract_lef.py $(VIEWS)/abstract/vpu_raw.lef $(VIEWS)/abstract/supply.txt \
	  $(FLOORPLAN_JSON) $(TECH_LEF) -o $@

# one timing view a mode and corner, each in a session with that corner alone
$(VIEWS)/vpu_%.lib: $(VIEWS)/vpu_tt.spef $(VIEW_SDC_DIR)/vpu_func.sdc flow/hooks/views.tcl
	$(call logged,$(VIEWS)/timing_$*.log,VIEW_STEP=timing VIEW_DIR=$(VIEWS) FINAL_DB=$(FINAL_DB) \
	  VIEW_MODE=$(call view_mode,$*) VIEW_CORNER=$(call view_corner,$*) \
	  VIEW_LIBS="$(call view_libs,$(call view_corner,$*))" \
	  VIEW_SDC=$(VIEW_SDC_DIR)/vpu_$(call view_mode,$*).sdc VIEW_DRIVER_SDC=constraints/environment.sdc \
	  $(ROUTER) flow/hooks/views.tcl)

# clocks of every view: the budgets' reference register, its early and late arrival
$(VIEWS)/vpu_clocks.txt: $(VIEW_TIMING:%=$(VIEWS)/vpu_%.lib)
	{ echo "# clock MODE CORNER CLOCK MEAN_PS EARLY_PS LATE_PS REFERENCE_PIN, insertion from the block's pin"; \
	  echo "# port_clock MODE CORNER GROUP CLOCK"; \
	  cat $(VIEW_TIMING:%=$(VIEWS)/timing/clocks_%.txt); } > $@

# constraints of each mode written out by the timer, references resolved
$(VIEWS)/vpu_%.sdc: $(VIEWS)/vpu_tt.spef $(VIEW_SDC_DIR)/vpu_func.sdc flow/hooks/mode_sdc.tcl
	$(call logged,$(VIEWS)/sdc_$*.log,VIEW_LIBS="$(TIMING_LIBS)" FINAL_DB=$(FINAL_DB) MODE_SPEF=$(VIEWS)/vpu_ss.spef \
	  MODE_SDC=$(VIEW_SDC_DIR)/vpu_$*.sdc MODE_OUT=$@ $(ROUTER) flow/hooks/mode_sdc.tcl)

$(VIEWS)/vpu.gds: $(FINAL_DEF)
	mkdir -p $(VIEWS)
	cp $(FINAL_GDS) $@

$(VIEWS)/vpu_scan_chains.txt: $(FINAL_DEF) flow/hooks/scan_view.py
	mkdir -p $(VIEWS)
	python3 flow/hooks/scan_view.py $(SCAN_RECORD) -o $@

VIEW_FILES := vpu.gds vpu.v vpu_physical.v vpu.lef vpu_clocks.txt vpu_scan_chains.txt \
  $(VIEW_TIMING:%=vpu_%.lib) $(VIEW_CORNERS:%=vpu_%.spef) $(VIEW_MODES:%=vpu_%.sdc)

views: $(VIEWS)/vpu.gds $(VIEWS)/vpu.lef $(VIEWS)/vpu_clocks.txt $(VIEWS)/vpu_scan_chains.txt $(VIEW_MODES:%=$(VIEWS)/vpu_%.sdc)
	cd $(VIEWS) && ls -l $(VIEW_FILES)

# checks of the views: the abstract's pins against the final DEF, the chain
# definition against the final netlist, and the views under a top against
# the block's own port timing
VIEW_CHECKS      ?= $(BUILD)/view_checks
VIEW_LEF         ?= $(VIEWS)/vpu.lef
VIEW_LIB_DIR     ?= $(VIEWS)
VIEW_SCAN        ?= $(VIEWS)/vpu_scan_chains.txt
FINAL_NETLIST    ?= $(BUILD)/final.v
HARNESS_NETLIST  := tests/checks/vpu_harness.v

.PHONY: view-checks check-lef-pins check-scan-view top-harness

check-lef-pins:
	python3 checks/check_lef_pins.py $(VIEW_LEF) $(FINAL_DEF)

check-scan-view:
	python3 checks/check_scan_view.py $(VIEW_SCAN) $(FINAL_NETLIST)

# $(1) mode and corner
define harness_block
	@mkdir -p $(VIEW_CHECKS)/harness
	$(call logged,$(VIEW_CHECKS)/harness/block_$(1).log,HARNESS_SIDE=block HARNESS_MODE=$(call view_mode,$(1)) \
	  HARNESS_CORNER=$(call view_corner,$(1)) HARNESS_LIBS="$(call view_libs,$(call view_corner,$(1)))" \
	  HARNESS_CONSTRAINTS=$(MODE_SDC_DIR) FINAL_DB=$(FINAL_DB) HARNESS_SPEF=$(VIEWS)/vpu_$(call view_corner,$(1)).spef \
	  HARNESS_OUT=$(VIEW_CHECKS)/harness/block_$(1).txt $(ROUTER) flow/hooks/top_harness.tcl)
endef

define harness_top
	@mkdir -p $(VIEW_CHECKS)/harness
	$(call logged,$(VIEW_CHECKS)/harness/top_$(1).log,HARNESS_SIDE=top HARNESS_MODE=$(call view_mode,$(1)) \
	  HARNESS_CORNER=$(call view_corner,$(1)) HARNESS_LIBS="$(call view_libs,$(call view_corner,$(1)))" \
	  HARNESS_CONSTRAINTS=$(MODE_SDC_DIR) TECH_LEF=$(TECH_LEF) VIEW_LEF=$(VIEW_LEF) VIEW_LIB=$(VIEW_LIB_DIR)/vpu_$(1).lib \
	  VIEW_SDC=$(VIEWS)/vpu_$(call view_mode,$(1)).sdc VIEW_CLOCKS=$(VIEWS)/vpu_clocks.txt \
	  HARNESS_NETLIST=$(HARNESS_NETLIST) HARNESS_OUT=$(VIEW_CHECKS)/harness/top_$(1).txt $(ROUTER) flow/hooks/top_harness.tcl)
endef

top-harness:
	$(foreach run,$(VIEW_TIMING),$(call harness_block,$(run))$(newline)$(call harness_top,$(run))$(newline))
	python3 checks/check_harness.py $(VIEW_CHECKS)/harness $(VIEW_TIMING) --clocks $(VIEWS)/vpu_clocks.txt

view-checks:
	$(MAKE) -k --no-print-directory check-lef-pins check-scan-view top-harness
