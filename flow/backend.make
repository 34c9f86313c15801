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
CTS_SOURCES = $(BACKEND_SETTINGS) flow/hooks/pre_cts.tcl flow/hooks/post_cts.tcl flow/hooks/repair_shift.tcl
SHIFT_HOLD_MARGIN := 10
$(STAMPS)/cts.sha: $(BUILD)/placed.def FORCE
	$(call stamp,$(ORFS_RESULTS)/3_place.odb $(CTS_SOURCES) $(FLOW_SDC),$(FLOW_DONT_USE))

$(ORFS_RESULTS)/4_cts.odb: $(STAMPS)/cts.sha
	rm -f $(ORFS_RESULTS)/4_* $(ORFS_RESULTS)/5_* $(ORFS_RESULTS)/6_* $(STAGE_DEFS)/*
	cp $(ORFS_RESULTS)/2_floorplan.sdc $(ORFS_RESULTS)/3_place.sdc
	$(ORFS_STAGE) do-4_1_cts
	cd $(ROOT) && STAGE_DB=$(ORFS_RESULTS)/4_1_cts.odb STAGE_OUT=$@ SHIFT_SDC=constraints/vpu_shift.sdc \
	  SLOW_LIBS="$(TIMING_LIBS)" FAST_LIBS="$(FAST_LIBS)" DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	  HOLD_SLACK_MARGIN=$(SHIFT_HOLD_MARGIN) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(ROUTER) flow/hooks/repair_shift.tcl > $(ORFS_WORK)/logs/asap7/$(TOP)/base/4_2_shift_hold.log 2>&1 || \
	  { tail -20 $(ORFS_WORK)/logs/asap7/$(TOP)/base/4_2_shift_hold.log; exit 1; }
	$(call export_def,$@,$(STAGE_DEFS)/4_cts.def)

cts: $(ORFS_RESULTS)/4_cts.odb

# global route, detailed route and fill cells
ROUTE_SOURCES = flow/hooks/pre_global_route.tcl flow/hooks/post_global_route.tcl
$(STAMPS)/grt.sha: $(ORFS_RESULTS)/4_cts.odb FORCE
	$(call stamp,$(ORFS_RESULTS)/4_cts.odb $(ROUTE_SOURCES),)

$(ORFS_RESULTS)/5_1_grt.odb: $(STAMPS)/grt.sha
	rm -f $(ORFS_RESULTS)/5_* $(ORFS_RESULTS)/6_*
	$(ORFS_STAGE) do-5_1_grt
	$(call export_def,$@,$(STAGE_DEFS)/5_1_grt.def)

grt: $(ORFS_RESULTS)/5_1_grt.odb

$(ORFS_RESULTS)/5_route.odb: $(ORFS_RESULTS)/5_1_grt.odb
	rm -f $(ORFS_RESULTS)/5_2_* $(ORFS_RESULTS)/5_3_* $(ORFS_RESULTS)/5_route.* $(ORFS_RESULTS)/6_*
	$(ORFS_STAGE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call export_def,$@,$(STAGE_DEFS)/5_route.def)

route: $(ORFS_RESULTS)/5_route.odb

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

# picture of the routed block
$(BUILD)/final.png: $(BUILD)/final.def
	cd $(ROOT) && QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -exit -no_init -no_splash flow/hooks/picture.tcl > $(BUILD)/picture.log 2>&1 || \
	  { tail -20 $(BUILD)/picture.log; exit 1; }

picture: $(BUILD)/final.png

# timing of a stage in one mode at one corner: $(1) database, $(2) mode, $(3) corner, $(4) libraries, $(5) parasitics, $(6) out
define time_stage
	@mkdir -p $(6)
	cd $(ROOT) && STAGE_DB=$(1) TIMING_MODE=$(2) TIMING_CORNER=$(3) TIMING_LIBS="$(4)" STAGE_PARASITICS=$(5) \
	  TIMING_SDC=constraints/vpu_$(2).sdc TIMING_OUT=$(6) PLATFORM_DIR=$(PLATFORM_DIR) \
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

# sign-off in both configurations, then the project's own checks, with the
# shift simulation on the final netlist. Every step runs, and the target fails
# if any of them fails
SIGNOFF_OUT    := $(ROOT)/build/signoff
SIGNOFF_BUILD   = $(patsubst $(ROOT)/%,%,$(BUILD))
SIGNOFF_ARGS   ?=
SIGNOFF_RUN     = signoff run -j $(THREADS) -D build=$(SIGNOFF_BUILD) $(SIGNOFF_ARGS)

# the feed points in the configuration against those of this floorplan
power-sources: $(ORFS_RESULTS)/2_floorplan.odb
	grep '^sources' $(BUILD)/floorplan/power_sources.toml > $(BUILD)/power_sources.expected
	grep '^sources' $(SIGNOFF_CONFIG) > $(BUILD)/power_sources.configured
	diff -q $(BUILD)/power_sources.expected $(BUILD)/power_sources.configured || \
	  { echo "signoff/vpu.toml: the power sources differ from the floorplan's power_sources.toml"; exit 1; }

signoff: $(BUILD)/final.def views
	status=0; \
	$(MAKE) --no-print-directory power-sources || status=1; \
	$(SIGNOFF_RUN) --out $(SIGNOFF_OUT)/vpu $(SIGNOFF_CONFIG) || status=1; \
	$(SIGNOFF_RUN) --out $(SIGNOFF_OUT)/vpu-shift signoff/vpu_shift.toml || status=1; \
	if $(MAKE) --no-print-directory -n own-checks > /dev/null 2>&1; then \
	  $(MAKE) --no-print-directory own-checks SHIFT_NETLIST=$(BUILD)/final.v || status=1; \
	else \
	  echo "own-checks: no such target, so the project's own checks did not run"; status=1; \
	fi; \
	exit $$status

signoff-shift: $(BUILD)/final.def
	$(SIGNOFF_RUN) --out $(SIGNOFF_OUT)/vpu-shift signoff/vpu_shift.toml

.PHONY: power-sources
