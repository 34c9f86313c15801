# clock tree, routing, GDS, hand-off views and sign-off, after placement

BACKEND_SETTINGS := flow/backend.mk
STAGE_DEFS       := $(BUILD)/stages
ORFS_STAGE        = $(ORFS) FLOORPLAN_MK=$(FLOORPLAN_MK)

# $(1) database, $(2) DEF written from it
define export_def
	@mkdir -p $(dir $(2))
	cd $(ROOT) && STAGE_DB=$(1) STAGE_DEF=$(2) $(ROUTER) flow/hooks/export_stage.tcl \
	  > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
endef

# clock trees and repair in every mode at both corners
CTS_SOURCES = $(BACKEND_SETTINGS) flow/hooks/pre_cts.tcl flow/hooks/post_cts.tcl flow/hooks/repair_shift.tcl $(GRADE_CTS_SOURCES)
SHIFT_HOLD_MARGIN := 10
$(STAMPS)/cts.sha: $(BUILD)/placed.def FORCE
	$(call stamp,$(ORFS_RESULTS)/3_place.odb $(CTS_SOURCES) $(FLOW_SDC),$(FLOW_DONT_USE) $(GRADE_STAMP_VARS) $(GRADE_ROUTE_STAMP))

$(ORFS_RESULTS)/4_cts.odb: $(STAMPS)/cts.sha
	rm -f $(ORFS_RESULTS)/4_* $(STAGE_DEFS)/4_*
	cp $(ORFS_RESULTS)/2_floorplan.sdc $(ORFS_RESULTS)/3_place.sdc
	$(ORFS_STAGE) do-4_1_cts $(GRADE_CTS_VARS)
	cd $(ROOT) && STAGE_DB=$(ORFS_RESULTS)/4_1_cts.odb STAGE_OUT=$@ SHIFT_SDC=$(MODE_SDC_DIR)/vpu_shift.sdc \
	  SLOW_LIBS="$(TIMING_LIBS)" FAST_LIBS="$(FAST_LIBS)" DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	  HOLD_SLACK_MARGIN=$(SHIFT_HOLD_MARGIN) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(ROUTER) flow/hooks/repair_shift.tcl > $(ORFS_WORK)/logs/asap7/$(TOP)/base/4_2_shift_hold.log 2>&1 || \
	  { tail -20 $(ORFS_WORK)/logs/asap7/$(TOP)/base/4_2_shift_hold.log; exit 1; }
	$(call export_def,$@,$(STAGE_DEFS)/4_cts.def)

cts: $(ORFS_RESULTS)/4_cts.odb

# global route, detailed route and fill cells
ROUTE_SOURCES = flow/hooks/pre_global_route.tcl flow/hooks/post_global_route.tcl
$(STAMPS)/grt.sha: $(ORFS_RESULTS)/4_cts.odb FORCE
	$(call stamp,$(ORFS_RESULTS)/4_cts.odb $(ROUTE_SOURCES),$(GRADE_ROUTE_STAMP))

# the global router writes a congestion report only where tracks overflow, and
# detailed routing starts only without one
ORFS_REPORTS := $(ORFS_WORK)/reports/asap7/$(TOP)/base
$(ORFS_RESULTS)/5_1_grt.odb: $(STAMPS)/grt.sha
	rm -f $(ORFS_RESULTS)/5_* $(ORFS_RESULTS)/6_* $(ORFS_REPORTS)/congestion*.rpt
	$(ORFS_STAGE) do-5_1_grt
	@if ls $(ORFS_REPORTS)/congestion*.rpt > /dev/null 2>&1; then \
	  echo "global route: overflow left, see $(ORFS_REPORTS)/congestion*.rpt"; \
	  grep -h -A3 "violation type" $(ORFS_REPORTS)/congestion*.rpt | head -40; \
	  mv $@ $(ORFS_RESULTS)/5_1_grt_overflow.odb; exit 1; fi
	$(call export_def,$@,$(STAGE_DEFS)/5_1_grt.def)

grt: $(ORFS_RESULTS)/5_1_grt.odb

# the routed and filled database before the ECO is the fill step's own 5_3_fillcell.odb
$(ORFS_RESULTS)/5_3_fillcell.odb: $(ORFS_RESULTS)/5_1_grt.odb
	rm -f $(ORFS_RESULTS)/5_2_* $(ORFS_RESULTS)/5_3_* $(ORFS_RESULTS)/5_4_* $(ORFS_RESULTS)/5_route.* $(ORFS_RESULTS)/6_*
	$(ORFS_STAGE) do-5_2_route do-5_3_fillcell do-5_route.sdc
	$(call export_def,$@,$(STAGE_DEFS)/5_3_fillcell.def)

route: $(ORFS_RESULTS)/5_3_fillcell.odb

ifeq ($(GRADE),900)
$(ECO_START): $(ORFS_RESULTS)/5_3_fillcell.odb flow/hooks/vt_swap.tcl flow/hooks/vt_swap_proc.tcl
	$(call vt_swap_step,$<,$@.new,routed,1,extract,$(VT_SWAP_ROUTED_PS))
	mv $@.new $@
endif

# post-route ECO: hold and electrical repair in every mode at SS and FF on
# extracted parasitics, then the changed nets routed again and the rows
# filled. Its database becomes the 5_route.odb that the final stage reads,
# and only once the report is complete and the router left no marker
ECO_DIR     := $(BUILD)/eco
ECO_START   ?= $(ORFS_RESULTS)/5_3_fillcell.odb
ECO_SOURCES  = $(BACKEND_SETTINGS) flow/hooks/eco.tcl flow/hooks/time_stage.tcl flow/hooks/pre_global_route.tcl
ECO_REPORT_SECTIONS := cells "router markers" "worst slack"
$(STAMPS)/eco.sha: $(ECO_START) FORCE
	$(call stamp,$(ECO_START) $(ECO_SOURCES) $(wildcard constraints/*.sdc) $(GRADE_SDC_FILES),$(MODES) $(TIMING_LIBS) $(FAST_LIBS) $(GRADE_ECO_VARS))

$(ORFS_RESULTS)/5_route.odb: $(STAMPS)/eco.sha
	rm -rf $(ORFS_RESULTS)/5_4_* $(ORFS_RESULTS)/5_route.odb $(ORFS_RESULTS)/6_* $(ECO_DIR)
	mkdir -p $(ECO_DIR)
	$(ORFS_STAGE) run RUN_SCRIPT=$(ROOT)/flow/hooks/eco.tcl RUN_LOG_NAME_STEM=5_4_eco $(GRADE_ECO_VARS) \
	  ECO_INPUT=$(ECO_START) ECO_OUTPUT=$(ORFS_RESULTS)/5_4_eco.odb ECO_DIR=$(ECO_DIR) ECO_SDC_DIR=$(MODE_SDC_DIR) \
	  ECO_MODES="$(MODES)" ECO_SLOW_LIBS="$(TIMING_LIBS)" ECO_FAST_LIBS="$(FAST_LIBS)" \
	  > $(ECO_DIR)/eco.log 2>&1 || { tail -20 $(ECO_DIR)/eco.log; exit 1; }
	for section in $(ECO_REPORT_SECTIONS); do \
	  grep -q "^$$section$$" $(ECO_DIR)/eco_report.txt || { echo "eco: no section '$$section' in the report"; exit 1; }; \
	done
	for mode in $(MODES); do for corner in slow fast; do \
	  grep -Eq "^  $$mode +$$corner( +-?[0-9]+\.[0-9]){4}$$" $(ECO_DIR)/eco_report.txt || \
	    { echo "eco: no slacks of $$mode at $$corner in the report"; exit 1; }; \
	done; done
	cat $(ECO_DIR)/eco_report.txt
	mv $(ORFS_RESULTS)/5_4_eco.odb $@
	touch $@
	$(call export_def,$@,$(STAGE_DEFS)/5_route.def)

eco: $(ORFS_RESULTS)/5_route.odb

.PHONY: eco

# final netlist, SPEF per corner and the merged GDS
FINAL_SOURCES = flow/hooks/pre_final_report.tcl flow/hooks/post_final_report.tcl
$(ORFS_RESULTS)/6_final.odb: $(ORFS_RESULTS)/5_route.odb $(FINAL_SOURCES)
	rm -f $(ORFS_RESULTS)/6_*
	$(ORFS_STAGE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(ORFS_RESULTS)/6_final.gds: $(ORFS_RESULTS)/6_final.odb
	$(ORFS_STAGE) do-gds

$(BUILD)/final.def: $(ORFS_RESULTS)/6_final.gds
	cp $(ORFS_RESULTS)/6_final.def $@
	cp $(ORFS_RESULTS)/6_final.v $(BUILD)/final.v
	cp $(ORFS_RESULTS)/6_final.gds $(BUILD)/final.gds

final: $(ORFS_RESULTS)/6_final.odb
gds: $(BUILD)/final.def

# pictures of the routed block: the outline, SRAMs and cell area, and the cells by unit
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)
PICTURE_LEFS    = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MACROS:%=$(PLATFORM_DIR)/lef/%.lef)
PICTURE         = cd $(ROOT) && $(PICTURE_PYTHON) flow/hooks/picture.py $(addprefix --lef ,$(PICTURE_LEFS))

$(BUILD)/final.png: $(BUILD)/final.def flow/hooks/picture.py
	$(PICTURE) --def $< --png $@ > $(BUILD)/picture.log 2>&1 || { tail -20 $(BUILD)/picture.log; exit 1; }

$(BUILD)/units.png: $(BUILD)/final.def flow/hooks/picture.py
	$(PICTURE) --units $(addprefix --liberty ,$(TIMING_LIBS)) --width 1600 --def $< --png $@ \
	  > $(BUILD)/unit_picture.log 2>&1 || { tail -20 $(BUILD)/unit_picture.log; exit 1; }

picture: $(BUILD)/final.png
unit-picture: $(BUILD)/units.png

.PHONY: unit-picture

# timing of a stage in one mode at one corner: $(1) database, $(2) mode, $(3) corner, $(4) libraries, $(5) parasitics, $(6) out
define time_stage
	@mkdir -p $(6)
	cd $(ROOT) && STAGE_DB=$(1) TIMING_MODE=$(2) TIMING_CORNER=$(3) TIMING_LIBS="$(4)" STAGE_PARASITICS=$(5) \
	  TIMING_SDC=$(MODE_SDC_DIR)/vpu_$(2).sdc TIMING_OUT=$(6) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(ROUTER) flow/hooks/time_stage.tcl > $(6)/$(2).$(3).log 2>&1 || { tail -20 $(6)/$(2).$(3).log; exit 1; }
endef

CTS_TIMING := $(FLOW_BUILD)/timing_cts
cts-timing: $(ORFS_RESULTS)/4_cts.odb
	$(foreach mode,$(MODES),$(call time_stage,$<,$(mode),slow,$(TIMING_LIBS),placement,$(CTS_TIMING))$(newline))
	$(foreach mode,$(MODES),$(call time_stage,$<,$(mode),fast,$(FAST_LIBS),placement,$(CTS_TIMING))$(newline))
	cat $(CTS_TIMING)/*.summary

.PHONY: cts grt route final gds picture cts-timing final-timing views signoff signoff-shift

define newline


endef

FINAL_TIMING := $(FLOW_BUILD)/timing_final
final-timing: $(ORFS_RESULTS)/6_final.odb
	$(foreach mode,$(MODES),$(call time_stage,$<,$(mode),slow,$(TIMING_LIBS),$(ORFS_RESULTS)/6_final_slow.spef,$(FINAL_TIMING))$(newline))
	$(foreach mode,$(MODES),$(call time_stage,$<,$(mode),fast,$(FAST_LIBS),$(ORFS_RESULTS)/6_final_fast.spef,$(FINAL_TIMING))$(newline))
	cat $(FINAL_TIMING)/*.summary

# sign-off of releases 1.0, 2.0 and 1.2, each for the functional and the
# shift workload: the releases' runs go side by side, each release's own
# checks after its shift run, and the view checks after all of them
# (releases 2.0's and 1.2's in their own streams). Under --record every
# stream writes runs/signoff.csv, so the streams start two minutes apart to
# keep their writes apart; the file is checked for the six configurations'
# rows before it is committed. Every step runs, and the target fails if any
# of them fails. Release 2.0, the 900 MHz grade (GRADE=900), and release
# 1.2, the respin (GRADE=12), are laid out first by their own makes, side by
# side. Release 1.1's ECO on release 1.0's database is not built (eco/ keeps
# its scripts)
SIGNOFF_OUT    := $(ROOT)/build/signoff
SIGNOFF_BUILD   = $(patsubst $(ROOT)/%,%,$(BUILD))
SIGNOFF_ARGS   ?=
SIGNOFF_JOBS   ?= 6
RUN_NAME       ?= unnamed
SIGNOFF_RUN     = signoff run -j $(SIGNOFF_JOBS) -D build=$(SIGNOFF_BUILD) $(SIGNOFF_ARGS)

# the floorplan's early IR estimate on its grid, at 1.0 and 1.25 times the
# estimated power. A speed grade scales the power to its clock and adds its
# SLVT cells' leakage (IR_CLOCK_SCALE, IR_CELL_EXTRA_MW)
IR_ESTIMATE_DIR   := $(BUILD)/ir_estimate
IR_CLOCK_SCALE    ?= 1.0
IR_CELL_EXTRA_MW  ?= 0.0
ir-estimate: $(ORFS_RESULTS)/2_floorplan.odb
	rm -rf $(IR_ESTIMATE_DIR) && mkdir -p $(IR_ESTIMATE_DIR)
	for scale in 1.0 1.25; do \
	  ( cd $(ROOT) && FLOORPLAN_DATA=$(BUILD)/floorplan/floorplan_data.tcl FLOORPLAN_DIR=$(BUILD)/floorplan \
	    IR_DB=$< IR_SCALE=$$scale IR_CLOCK_SCALE=$(IR_CLOCK_SCALE) IR_CELL_EXTRA_MW=$(IR_CELL_EXTRA_MW) \
	    IR_OUT=$(IR_ESTIMATE_DIR)/scale_$$scale $(ROUTER) flow/ir_estimate.tcl > $(IR_ESTIMATE_DIR)/scale_$$scale.log 2>&1 ) || \
	    { tail -20 $(IR_ESTIMATE_DIR)/scale_$$scale.log; exit 1; }; \
	  cat $(IR_ESTIMATE_DIR)/scale_$$scale/ir_estimate.txt; \
	done

.PHONY: ir-estimate

# the feed points in the configuration against those of this floorplan
SIGNOFF_COMMON := signoff/vpu_shared.toml
power-sources: $(ORFS_RESULTS)/2_floorplan.odb
	grep '^sources' $(BUILD)/floorplan/power_sources.toml > $(BUILD)/power_sources.expected
	grep '^sources' $(SIGNOFF_COMMON) > $(BUILD)/power_sources.configured
	diff -q $(BUILD)/power_sources.expected $(BUILD)/power_sources.configured || \
	  { echo "$(SIGNOFF_COMMON): the power sources differ from the floorplan's power_sources.toml"; exit 1; }

signoff: $(BUILD)/final.def views grade-layout
	mkdir -p $(SIGNOFF_OUT)
	status=0; \
	$(MAKE) --no-print-directory power-sources || status=1; \
	( failed=0; \
	  $(SIGNOFF_RUN) --out $(SIGNOFF_OUT)/vpu $(SIGNOFF_CONFIG) || failed=1; \
	  $(SIGNOFF_RUN) --out $(SIGNOFF_OUT)/vpu-shift signoff/vpu_shift.toml || failed=1; \
	  $(MAKE) --no-print-directory signoff-own-checks > $(SIGNOFF_OUT)/own_checks.log 2>&1 || failed=1; \
	  exit $$failed ) > $(SIGNOFF_OUT)/release_1_0.log 2>&1 & first=$$!; \
	( sleep 120; $(MAKE) --no-print-directory GRADE=900 grade-signoff ) > $(SIGNOFF_OUT)/release_2_0.log 2>&1 & second=$$!; \
	( sleep 240; $(MAKE) --no-print-directory GRADE=12 respin-signoff ) > $(SIGNOFF_OUT)/release_1_2.log 2>&1 & third=$$!; \
	wait $$first || status=1; \
	wait $$second || status=1; \
	wait $$third || status=1; \
	cat $(SIGNOFF_OUT)/release_1_0.log $(SIGNOFF_OUT)/own_checks.log; \
	$(MAKE) --no-print-directory view-checks || status=1; \
	cat $(SIGNOFF_OUT)/release_2_0.log $(SIGNOFF_OUT)/release_1_2.log; \
	exit $$status

# the layouts and views of releases 2.0 and 1.2, from their own makes, side
# by side once release 1.0, whose floorplan both copy, is built. Both makes
# first check release 1.0's stamps, so the second starts a minute later
grade-layout: $(BUILD)/final.def
	mkdir -p $(SIGNOFF_OUT)
	status=0; \
	$(MAKE) --no-print-directory GRADE=900 gds views > $(SIGNOFF_OUT)/layout_2_0.log 2>&1 & grade=$$!; \
	sleep 60; \
	$(MAKE) --no-print-directory GRADE=12 gds views > $(SIGNOFF_OUT)/layout_1_2.log 2>&1 || \
	  { tail -40 $(SIGNOFF_OUT)/layout_1_2.log; status=1; }; \
	wait $$grade || { tail -40 $(SIGNOFF_OUT)/layout_2_0.log; status=1; }; \
	exit $$status

# the project's own checks of release 1.0. They follow its shift sign-off,
# whose power the shift current is scaled to, as those of release 1.1 do
SHIFT_REPORT := $(SIGNOFF_OUT)/$(SIGNOFF_NAME)-shift/report.json

signoff-own-checks:
	status=0; \
	power=$$(python3 checks/signoff_figure.py $(SHIFT_REPORT) power_mw) || status=1; \
	if $(MAKE) --no-print-directory -n own-checks > /dev/null 2>&1; then \
	  $(MAKE) --no-print-directory own-checks SHIFT_NETLIST=$(BUILD)/final.v SHIFT_CHAINS=$(VIEWS)/vpu_scan_chains.txt \
	    SHIFT_RUN=$(RUN_NAME) SHIFT_POWER_MW=$$power SHIFT_POWER_RUN=$(RUN_NAME) || status=1; \
	else \
	  echo "own-checks: no such target, so the project's own checks did not run"; status=1; \
	fi; \
	exit $$status

signoff-shift: $(BUILD)/final.def
	$(SIGNOFF_RUN) --out $(SIGNOFF_OUT)/vpu-shift signoff/vpu_shift.toml

.PHONY: power-sources signoff-own-checks grade-layout
