# release 1.1: views, checks and the picture of the ECO's layout

ECO1_FINAL_DB      := $(ECO1_RESULTS)/6_final.odb
ECO1_FINAL_DEF     := $(ECO1)/final.def
ECO1_FINAL_GDS     := $(ECO1)/final.gds
ECO1_FINAL_NETLIST := $(ECO1)/final.v
ECO1_SCAN_RECORD   := $(ECO1)/scan/scan_chains.txt
ECO1_VIEWS         := $(ECO1)/views

.PHONY: eco1-views eco1-view-checks eco1-own-checks eco1-picture

# the targets below read what make eco1 wrote and build none of it, so every
# input is checked first and a missing one fails the target: $(1) target, $(2) files
define need_files
	@missing=0; for file in $(2); do \
	  test -f $$file || { echo "$(1): $$file is missing"; missing=1; }; done; exit $$missing
endef

# views, from the ECO's database and release 1.0's floorplan
ECO1_VIEW_INPUTS    = $(ECO1_FINAL_DB) $(ECO1_FINAL_DEF) $(ECO1_FINAL_GDS) $(ECO1_SCAN_RECORD) $(FLOORPLAN_JSON)
ECO1_VIEW_VARIABLES = VIEWS=$(ECO1_VIEWS) FINAL_DB=$(ECO1_FINAL_DB) FINAL_DEF=$(ECO1_FINAL_DEF) \
  FINAL_GDS=$(ECO1_FINAL_GDS) SCAN_RECORD=$(ECO1_SCAN_RECORD)

# the sub-make takes the inputs as they are (-o), so that it never runs a
# stage of either flow, and so it also ignores their dates. The views are
# therefore cleared whenever the inputs' content changes
eco1-views:
	$(call need_files,$@,$(ECO1_VIEW_INPUTS))
	@mkdir -p $(ECO1_STAMPS)
	@sha256sum $(ECO1_VIEW_INPUTS) > $(ECO1_STAMPS)/views.sha.new
	@if ! cmp -s $(ECO1_STAMPS)/views.sha.new $(ECO1_STAMPS)/views.sha; then \
	  echo "eco1-views: inputs changed, views written again"; rm -rf $(ECO1_VIEWS); fi
	@mv $(ECO1_STAMPS)/views.sha.new $(ECO1_STAMPS)/views.sha
	$(MAKE) --no-print-directory $(addprefix -o ,$(ECO1_VIEW_INPUTS)) views $(ECO1_VIEW_VARIABLES)

# views written from other inputs than the present ones fail the checks
define need_current_views
	@sha256sum --quiet -c $(ECO1_STAMPS)/views.sha || \
	  { echo "$(1): the views are not those of the present inputs, make eco1-views writes them"; exit 1; }
endef

eco1-view-checks:
	$(call need_files,$@,$(ECO1_FINAL_DB) $(ECO1_FINAL_DEF) $(ECO1_FINAL_NETLIST) $(VIEW_FILES:%=$(ECO1_VIEWS)/%))
	$(call need_current_views,$@)
	$(MAKE) --no-print-directory view-checks $(ECO1_VIEW_VARIABLES) FINAL_NETLIST=$(ECO1_FINAL_NETLIST) \
	  VIEW_CHECKS=$(ECO1)/view_checks

# the project's own checks on the patched RTL and the ECO's netlists. The
# shift current is scaled to the shift power of release 1.1's own sign-off
# run, so they run after it. With SYNTH_DIR on the ECO's folder, make warns
# that the ECO's synthesis rule overrides release 1.0's; no check depends on
# that target
ECO1_NETLISTS = $(ECO1_SYNTH)/synth.v $(ECO1_FINAL_NETLIST)
ECO1_SHIFT_REPORT := build/signoff/vpu-eco1-shift/report.json

eco1-own-checks:
	$(call need_files,$@,$(ECO1_SRC)/design.json $(ECO1_RTL_FILES) $(ECO1_NETLISTS) $(ECO1_FINAL_DEF) \
	  $(ECO1_SCAN_RECORD) $(ECO1_VIEWS)/vpu_scan_chains.txt $(ECO1_SHIFT_REPORT))
	$(call need_current_views,$@)
	power=$$(python3 checks/signoff_figure.py $(ECO1_SHIFT_REPORT) power_mw) || exit 1; \
	$(MAKE) --no-print-directory own-checks SYNTH_DIR=$(ECO1_SYNTH) RTL_FILES="$(ECO1_RTL_FILES)" \
	  RESET_NETLISTS="$(ECO1_NETLISTS)" SHARES_NETLISTS="$(ECO1_NETLISTS)" SHIFT_NETLIST=$(ECO1_FINAL_NETLIST) \
	  SHIFT_CHAINS=$(ECO1_VIEWS)/vpu_scan_chains.txt SHIFT_RUN=$(RUN_NAME) CHECKS_BUILD=$(ECO1)/checks \
	  SHIFT_POWER_MW=$$power SHIFT_POWER_RUN=$(RUN_NAME) \
	  FINAL_DEF=$(ECO1_FINAL_DEF) SCAN_RECORD=$(ECO1_SCAN_RECORD)

# the routed layout with the cells that the ECO and its repair stage added
ECO1_CHANGES := $(ECO1)/patch/changes.txt $(ECO1)/eco/eco_changes.txt

eco1-picture:
	$(call need_files,$@,$(ECO1_FINAL_DEF) $(ECO1_CHANGES))
	$(PICTURE) --def $(ECO1_FINAL_DEF) $(addprefix --mark ,$(ECO1_CHANGES)) --mark-label "added by the ECO" \
	  --png $(ECO1)/eco1_cells.png > $(ECO1)/eco1_picture.log 2>&1 || { tail -20 $(ECO1)/eco1_picture.log; exit 1; }
	cat $(ECO1)/eco1_picture.log
