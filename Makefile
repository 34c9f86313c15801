ROOT    := $(abspath .)
export FLOW_HOME ?= /opt/orfs/flow
TOP     := vpu
THREADS ?= 6

# the speed grade: empty for release 1.0; GRADE=900 builds release 2.0, the
# 900 MHz grade of release 1.0's RTL, in build/vpu900 (or make vpu900-TARGET),
# and GRADE=12 release 1.2, the respin with spare cells, in build/vpu12
GRADE      ?=
R10_BUILD  := $(ROOT)/build/vpu
BUILD      := $(ROOT)/build/vpu$(GRADE)
ECO1       := $(ROOT)/build/eco1
FLOW_BUILD := $(if $(GRADE),$(BUILD)/analysis,$(ROOT)/build/flow)
STAMPS     := $(BUILD)/stamps
SYNTH_DIR  := $(BUILD)/synth

# sources, as the design description lists them
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SIGNOFF_CONFIG  := signoff/vpu$(if $(GRADE),_$(GRADE)).toml
SIGNOFF_NAME    := vpu$(if $(GRADE),-$(GRADE))
SIGNOFF_HELPERS := /opt/signoff

# libraries: setup at SS for synthesis, in RVT and LVT. The speed grade's
# layout adds SLVT, which only its own swap step puts in ($(2): the flavours)
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
VT_FLAVOURS  := RVT LVT
FLOW_VT      := $(VT_FLAVOURS) $(if $(filter 900,$(GRADE)),SLVT)
cell_libs = $(foreach vt,$(or $(2),$(VT_FLAVOURS)), \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
SYNTH_CELL_LIBS := $(strip $(call cell_libs,SS))
MACROS          := fakeram_256x64 fakeram_256x128 fakeram7_256x32
MACRO_LIBS      := $(MACROS:%=$(LIB_DIR)/%.lib)

# every flop must map to DFFHQN, whose scan twin is SDFH. Flops with Q, falling
# edges, set or reset, and latches have no twin. Scan flops and clock gates come
# only from the scan step and from the RTL
SYNTH_DONT_USE := DFFHQx4* DFFLQ* DHL* DLL* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*
FLOW_DONT_USE  := DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*
ifeq ($(GRADE),900)
FLOW_DONT_USE  += *_ASAP7_75t_SL
endif

CLOCK_PORTS         := clk ring_clk
EQUIV_IGNORED_CELLS := TAPCELL* FILLER* DECAP*
EQUIV_WALL_S        := 1800

include tools/tools.mk
include flow/grade.mk

# the router's flow, which is given the synthesized netlist
ORFS_WORK    := $(BUILD)/flow
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/$(TOP)/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(ORFS_WORK) \
  SYNTH_NETLIST_FILES=$(SYNTH_DIR)/synth.v $(FLOW_TOOL_VARS) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)" SCAN_REPORTS=$(BUILD)/scan $(GRADE_FLOW_VARS) $(FLOW_OVERRIDES)
keep_old = $(foreach file,$(1),-o $(ORFS_RESULTS)/$(file))

.PHONY: all unit synth units floorplan place timing flowcheck equivalence early check check-final bench ci clean FORCE
all: place

# content stamps: a stage is redone when the content of its inputs changes
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(sort $(1)) && echo '$(strip $(2))'; } > $@.new || { rm -f $@.new; echo "$(notdir $@): an input is missing"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

# the flow's SDC and the files that it sources
FLOW_SDC = $(GRADE_SDC) constraints/vpu_flow.sdc constraints/clock_core.sdc constraints/clock_ring.sdc \
  constraints/clock_shift.sdc constraints/environment.sdc constraints/port_core.sdc \
  constraints/port_ring.sdc constraints/port_scan.sdc constraints/crossing.sdc constraints/reset.sdc

SYNTH_INPUTS = $(or $(GRADE_SYNTH_INPUTS),$(RTL_FILES) tools/synth.tcl tools/tools.mk $(FLOW_SDC))
$(STAMPS)/synth.sha: FORCE
	$(call stamp,$(SYNTH_INPUTS),$(SYNTH_CELL_LIBS) $(MACRO_LIBS) $(SYNTH_DONT_USE) $(TOOL_VERSIONS))

$(SYNTH_DIR)/synth.v: $(STAMPS)/synth.sha
	$(if $(GRADE_SYNTH),$(GRADE_SYNTH),$(if $(GRADE_TAKES_R10_NETLIST),$(grade_netlist),$(call run_synthesis,$(SYNTH_DIR),$(firstword $(FLOW_SDC)))))

synth: $(SYNTH_DIR)/synth.v

# cell count by unit, from a second synthesis with the units' borders kept
UNITS_DIR := $(FLOW_BUILD)/units
$(UNITS_DIR)/units.txt: $(STAMPS)/synth.sha
	$(call run_synthesis,$(UNITS_DIR),$(firstword $(FLOW_SDC)),1)
	python3 flow/hooks/unit_counts.py $(UNITS_DIR)/synth_units.v $(SYNTH_CELL_LIBS) $(MACRO_LIBS) > $@

units: $(UNITS_DIR)/units.txt
	cat $<

# floorplan, macros, pins, grid and the scan swap
FLOORPLAN_SOURCES = flow/config.mk flow/hooks/post_floorplan.tcl flow/scan_swap.tcl \
  $(wildcard flow/floorplan.py flow/floorplan.tcl flow/pin_place.tcl flow/macro_place.tcl flow/pdn.tcl)
FLOORPLAN_MK ?= $(BUILD)/floorplan/floorplan.mk

ifeq ($(GRADE),)
$(BUILD)/floorplan/floorplan.mk: flow/floorplan.py $(SYNTH_DIR)/synth.v
	python3 flow/floorplan.py --out $(BUILD)/floorplan $(SYNTH_DIR)/synth.v
endif

$(STAMPS)/floorplan.sha: $(SYNTH_DIR)/synth.v $(FLOORPLAN_MK) FORCE
	$(call stamp,$(SYNTH_DIR)/synth.v $(FLOORPLAN_MK) $(FLOORPLAN_SOURCES) $(FLOW_SDC),$(FLOW_DONT_USE) $(FLOW_OVERRIDES) $(if $(GRADE),$(FLOW_VT)))

$(ORFS_RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	rm -rf $(ORFS_RESULTS) $(ORFS_WORK)/logs $(ORFS_WORK)/reports $(ORFS_WORK)/objects
	rm -f $(BUILD)/placed.def $(BUILD)/placed.v
	mkdir -p $(ORFS_RESULTS) $(BUILD)/scan
	cp $(SYNTH_DIR)/synth.v $(ORFS_RESULTS)/1_2_yosys.v
	echo 'source $(ROOT)/$(or $(FLOORPLAN_SDC),$(firstword $(FLOW_SDC)))' > $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ORFS) FLOORPLAN_MK=$(FLOORPLAN_MK) $(call keep_old,1_2_yosys.v 1_2_yosys.sdc) floorplan
	$(if $(GRADE),$(grade_floorplan_sdc))

floorplan: $(ORFS_RESULTS)/2_floorplan.odb

# global placement, with the scan chains stitched after the first pass
# and the partial blockages of the floorplan dropped before detailed placement
PLACE_SOURCES = flow/hooks/post_global_place.tcl flow/scan_stitch.tcl flow/hooks/export_placed.tcl \
  flow/hooks/drop_density_blockages.tcl $(GRADE_PLACE_SOURCES)
PLACED_STEP   = 3_place
$(STAMPS)/place.sha: $(ORFS_RESULTS)/2_floorplan.odb FORCE
	$(call stamp,$(ORFS_RESULTS)/2_floorplan.odb $(PLACE_SOURCES),$(PLACED_STEP) $(GRADE_STAMP_VARS))

$(BUILD)/placed.def: $(STAMPS)/place.sha
	rm -f $(ORFS_RESULTS)/3_*
	$(ORFS) FLOORPLAN_MK=$(FLOORPLAN_MK) \
	  $(call keep_old,1_2_yosys.v 1_2_yosys.sdc 1_synth.odb 1_synth.sdc 2_floorplan.odb 2_floorplan.sdc) \
	  $(ORFS_RESULTS)/3_4_place_resized.odb
	cd $(ROOT) && STAGE_DB=$(ORFS_RESULTS)/3_4_place_resized.odb $(ROUTER) flow/hooks/drop_density_blockages.tcl \
	  > $(BUILD)/drop_blockages.log 2>&1 || { tail -20 $(BUILD)/drop_blockages.log; exit 1; }
	$(ORFS) FLOORPLAN_MK=$(FLOORPLAN_MK) \
	  $(call keep_old,1_2_yosys.v 1_2_yosys.sdc 1_synth.odb 1_synth.sdc 2_floorplan.odb 2_floorplan.sdc \
	    3_1_place_gp_skip_io.odb 3_2_place_iop.odb 3_3_place_gp.odb 3_4_place_resized.odb) \
	  $(ORFS_RESULTS)/$(PLACED_STEP).odb
	$(if $(GRADE),$(call grade_place_swap,$(ORFS_RESULTS)/$(PLACED_STEP).odb))
	cd $(ROOT) && PLACED_DB=$(ORFS_RESULTS)/$(PLACED_STEP).odb PLACED_DIR=$(BUILD) \
	  $(ROUTER) flow/hooks/export_placed.tcl > $(BUILD)/export_placed.log 2>&1 || \
	  { tail -20 $(BUILD)/export_placed.log; exit 1; }

place: $(BUILD)/placed.def

# equivalence of the placed netlist, chains stitched, with the RTL
$(STAMPS)/equivalence.sha: $(BUILD)/placed.def FORCE
	$(call stamp,$(BUILD)/placed.v $(RTL_FILES) tools/tools.mk,$(TOOL_VERSIONS))

$(BUILD)/equivalence/passed: $(STAMPS)/equivalence.sha
	rm -f $@
	$(call run_equivalence,$(BUILD)/placed.v,$(realpath $(BUILD))/equivalence)
	touch $@

equivalence: $(BUILD)/equivalence/passed

# timing of the placed layout at SS and FF in each mode, ideal clocks and placement parasitics
MODES       := func shift capture
TIMING_DIR  := $(FLOW_BUILD)/timing
TIMING_LIBS  = $(strip $(call cell_libs,SS,$(FLOW_VT))) $(MACRO_LIBS)
FAST_LIBS    = $(strip $(call cell_libs,FF,$(FLOW_VT))) $(MACRO_LIBS)

# $(1) mode, $(2) tag of the reports, $(3) corner, $(4) libraries
define time_mode
	@mkdir -p $(TIMING_DIR)
	@echo "timing $(1) at the $(3) corner"
	@cd $(ROOT) && TIMING_MODE=$(1) TIMING_TAG=$(2) TIMING_CORNER=$(3) TIMING_DIR=$(TIMING_DIR) TIMING_LIBS="$(4)" \
	  PLACED_DB=$(ORFS_RESULTS)/$(PLACED_STEP).odb TIMING_SDC=$(MODE_SDC_DIR)/vpu_$(1).sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(ROUTER) flow/hooks/report_modes.tcl > $(TIMING_DIR)/$(2).log 2>&1 || { tail -20 $(TIMING_DIR)/$(2).log; exit 1; }
endef

$(TIMING_DIR)/%.fast.summary: $(BUILD)/placed.def $(wildcard constraints/*.sdc) flow/hooks/report_modes.tcl
	$(call time_mode,$*,$*.fast,fast,$(FAST_LIBS))

$(TIMING_DIR)/%.summary: $(BUILD)/placed.def $(wildcard constraints/*.sdc) flow/hooks/report_modes.tcl
	$(call time_mode,$*,$*,slow,$(TIMING_LIBS))

# the flow's own checks: constraints that match nothing, unconstrained endpoints,
# illegal macros and placement, and supplies left open
CHECKED_SDCS := $(MODES) flow

$(TIMING_DIR)/layout_checks.rpt: $(BUILD)/placed.def flow/hooks/check_layout.tcl
	mkdir -p $(TIMING_DIR)
	cd $(ROOT) && PLACED_DB=$(ORFS_RESULTS)/$(PLACED_STEP).odb CHECK_DIR=$(TIMING_DIR) CHECK_MACROS=10 CHECK_MAX_FANOUT=64 \
	  $(ROUTER) flow/hooks/check_layout.tcl > $(TIMING_DIR)/layout_checks.log 2>&1 || \
	  { tail -20 $(TIMING_DIR)/layout_checks.log; exit 1; }

flowcheck: $(CHECKED_SDCS:%=$(TIMING_DIR)/%.summary) $(TIMING_DIR)/layout_checks.rpt
	$(FLOW_CHECKS) $(TIMING_DIR) "$(CHECKED_SDCS)"

timing: $(MODES:%=$(TIMING_DIR)/%.summary) $(MODES:%=$(TIMING_DIR)/%.fast.summary)
	python3 flow/hooks/worst_paths.py $(TIMING_DIR)/func.setup.rpt 20 > $(TIMING_DIR)/func.worst.txt
	cat $(MODES:%=$(TIMING_DIR)/%.summary) $(MODES:%=$(TIMING_DIR)/%.fast.summary) $(TIMING_DIR)/func.worst.txt

# sign-off's early run on the placed layout, and the project's floorplan check
early: $(BUILD)/placed.def
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out $(ROOT)/build/signoff/vpu$(GRADE).early --early $(BUILD)/placed.def

check: $(BUILD)/placed.def
	python3 checks/check_floorplan.py $(BUILD)/placed.def --floorplan $(FLOORPLAN_JSON) \
	  --chains $(BUILD)/scan/scan_chains.txt --config flow/config.mk

# the same check on the routed layout, with the measured utilization
check-final:
	python3 checks/check_floorplan.py $(FINAL_DEF) --stage final --floorplan $(FLOORPLAN_JSON) \
	  --chains $(SCAN_RECORD) --config flow/config.mk

BENCH_CHECKS ?= lock,design,bench,coverage,mutants
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out $(ROOT)/build/signoff/vpu.bench --only $(BENCH_CHECKS)

# unit tests: datapath against the model, ring and clock control, SRAM
# models, and the flop count of each quarter clock
UNIT_DIR := $(BUILD)/unit
UNIT_LIBS := $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib \
  $(UNIT_DIR)/ao.lib $(UNIT_DIR)/invbuf.lib $(MACRO_LIBS:%=%)

unit:
	mkdir -p $(UNIT_DIR)
	python3 tests/unit/run_datapath.py --build $(UNIT_DIR)/datapath --threads $(THREADS)
	python3 tests/unit/run_ring.py --build $(UNIT_DIR)/ring
	python3 tests/shift_mode/run_shift_mode.py --build $(UNIT_DIR)/shift_mode --threads $(THREADS)
	verilator --binary --timing -Wno-fatal -j $(THREADS) --Mdir $(UNIT_DIR)/sram \
	  --top-module sram_model_tb tests/unit/sram_model_tb.sv sim/fakeram_256x128.sv > $(UNIT_DIR)/sram_build.log 2>&1
	$(UNIT_DIR)/sram/Vsram_model_tb > $(UNIT_DIR)/sram.log 2>&1; cat $(UNIT_DIR)/sram.log; grep -q '^PASS sram_model_tb' $(UNIT_DIR)/sram.log
	gzip -dc $(LIB_DIR)/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz > $(UNIT_DIR)/ao.lib
	gzip -dc $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz > $(UNIT_DIR)/invbuf.lib
	yosys -q -p "read_liberty -lib $(UNIT_LIBS); read_slang $(RTL_FILES) --top $(TOP); proc; memory; flatten; write_json $(UNIT_DIR)/vpu.json" > $(UNIT_DIR)/elaborate.log 2>&1
	python3 tests/unit/quarter_balance.py $(UNIT_DIR)/vpu.json --ring-quarter 2

# the bench and unit tests of the patched sources, which release 1.2 lays
# out, run beside release 1.0's steps, so that CI keeps to its time
CI_STEPS := bench unit synth place flowcheck equivalence early check
ci:
	mkdir -p $(ROOT)/build
	status=0; \
	$(MAKE) --no-print-directory eco1-ci ECO1_CONFIG=signoff/vpu_12.toml > $(ROOT)/build/eco1_ci.log 2>&1 & eco1=$$!; \
	$(MAKE) --no-print-directory $(CI_STEPS) || status=1; \
	$(MAKE) --no-print-directory grade-ci || status=1; \
	$(MAKE) --no-print-directory respin-ci || status=1; \
	wait $$eco1 || { echo "eco1-ci: failed"; status=1; }; \
	cat $(ROOT)/build/eco1_ci.log; \
	exit $$status

clean:
	rm -rf $(BUILD) $(FLOW_BUILD)

FORCE:
include flow/backend.make
include flow/views.make
include flow/reports.make
include checks/checks.mk
ifeq ($(GRADE),)
include eco/eco1.make
include eco/eco1_views.make
include eco/eco1_cause.make
endif
