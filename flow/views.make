# hand-off views: abstract, timing views at SS, TT and FF (one corner a session),
# netlist, parasitics, constraints by mode and the scan chains
VIEWS        := $(BUILD)/views
TYPICAL_LIBS  = $(strip $(call cell_libs,TT)) $(MACRO_LIBS)
view_libs     = $(if $(filter ss,$(1)),$(TIMING_LIBS),$(if $(filter ff,$(1)),$(FAST_LIBS),$(TYPICAL_LIBS)))

$(VIEWS)/constraints/vpu_func.sdc: $(FLOW_SDC) constraints/vpu_func.sdc constraints/vpu_shift.sdc constraints/vpu_capture.sdc
	mkdir -p $(VIEWS)/constraints
	for file in constraints/*.sdc; do grep -v set_driving_cell $$file > $(VIEWS)/$$file; done

$(VIEWS)/vpu_tt.lib: $(ORFS_RESULTS)/6_final.odb $(VIEWS)/constraints/vpu_func.sdc flow/hooks/views.tcl flow/hooks/mode_sdc.tcl
	$(foreach corner,ss tt ff,cd $(ROOT) && VIEW_CORNER=$(corner) VIEW_DIR=$(VIEWS) VIEW_LIBS="$(call view_libs,$(corner))" \
	  FINAL_DB=$(ORFS_RESULTS)/6_final.odb RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	  VIEW_SDC=$(VIEWS)/constraints/vpu_func.sdc $(ROUTER) flow/hooks/views.tcl > $(VIEWS)/$(corner).log 2>&1 || \
	  { tail -20 $(VIEWS)/$(corner).log; exit 1; }$(newline))
	$(foreach mode,$(MODES),cd $(ROOT) && VIEW_LIBS="$(TIMING_LIBS)" FINAL_DB=$(ORFS_RESULTS)/6_final.odb \
	  MODE_SDC=constraints/vpu_$(mode).sdc MODE_OUT=$(VIEWS)/vpu_$(mode).sdc $(ROUTER) flow/hooks/mode_sdc.tcl \
	  > $(VIEWS)/sdc_$(mode).log 2>&1 || { tail -20 $(VIEWS)/sdc_$(mode).log; exit 1; }$(newline))

$(VIEWS)/vpu.gds: $(BUILD)/final.def
	mkdir -p $(VIEWS)
	cp $(BUILD)/final.gds $@

$(VIEWS)/vpu_scan_chains.txt: $(BUILD)/final.def
	mkdir -p $(VIEWS)
	cp $(BUILD)/scan/scan_chains.txt $@

views: $(VIEWS)/vpu_tt.lib $(VIEWS)/vpu.gds $(VIEWS)/vpu_scan_chains.txt
	ls $(VIEWS)
