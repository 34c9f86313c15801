# release 1.2 (GRADE=12): release 1.1's RTL laid out anew at 800 MHz in
# release 1.0's floorplan, with spare cells, in build/vpu12

# the layout repeats exactly only at the thread count that it was built at
override THREADS := 8

MODE_SDC_DIR   := constraints
REPORT_SDC_DIR := constraints
CHECKS_BUILD   := $(BUILD)/checks

# release 1.1's sources: the patched copy that release 1.0's make writes
RESPIN_SRC := $(ECO1)/src
RESPIN_RTL  = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(RESPIN_SRC)/design.json"))["files"]))')
RTL_FILES   = $(RESPIN_RTL)

$(RESPIN_SRC)/design.json: FORCE
	$(MAKE) --no-print-directory GRADE= $@

# bottom-up synthesis: the lane module in a run of its own, then the rest of
# the design around it as a black box, with release 1.0's script and
# settings. The two netlists are joined into one flat netlist, so that every
# later step reads the design as before, and a change outside the lanes
# leaves their cells as they are
LANE_MODULE  := vpu_lane
LANE_SOURCES := vpu_pkg vpu_clock_gate vpu_f19_round vpu_exp_scale vpu_f19_recip vpu_exp_pow2 vpu_lane
LANE_FILES    = $(foreach name,$(LANE_SOURCES),$(filter %/$(name).sv,$(RESPIN_RTL)))
LANE_DIR     := $(SYNTH_DIR)/lane
REST_DIR     := $(SYNTH_DIR)/rest

$(STAMPS)/lane.sha: $(RESPIN_SRC)/design.json FORCE
	$(call stamp,$(LANE_FILES) tools/synth.tcl tools/tools.mk,$(LANE_MODULE) $(SYNTH_CELL_LIBS) $(MACRO_LIBS) $(SYNTH_DONT_USE) $(TOOL_VERSIONS))

$(LANE_DIR)/synth.v: RTL_FILES = $(LANE_FILES)
$(LANE_DIR)/synth.v: $(STAMPS)/lane.sha
	$(call run_synthesis,$(LANE_DIR),,,,$(LANE_MODULE))

$(STAMPS)/synth.sha: $(RESPIN_SRC)/design.json
GRADE_SYNTH_INPUTS = $(RTL_FILES) tools/synth.tcl tools/tools.mk $(FLOW_SDC) flow/join_netlist.py

$(REST_DIR)/synth.v: $(STAMPS)/synth.sha
	$(call run_synthesis,$(REST_DIR),$(firstword $(FLOW_SDC)),,$(LANE_MODULE))

# the joined netlist, and the record of each run kept beside it
$(SYNTH_DIR)/synth.v: $(LANE_DIR)/synth.v $(REST_DIR)/synth.v
GRADE_SYNTH = python3 flow/join_netlist.py --top $(TOP) --out $(SYNTH_DIR)/synth.v $(REST_DIR)/synth.v $(LANE_DIR)/synth.v

# the lanes against a variant with one register added outside them, built the
# same way: every lane of the joined netlists must be the same, byte for byte
LANE_VARIANT       := $(BUILD)/lane_variant
LANE_VARIANT_PATCH := flow/respin/register_outside_lanes.patch

lane-variant: $(SYNTH_DIR)/synth.v
	rm -rf $(LANE_VARIANT) && mkdir -p $(LANE_VARIANT)/src
	cp -r $(RESPIN_SRC)/rtl $(LANE_VARIANT)/src/
	patch -p1 --quiet --no-backup-if-mismatch -d $(LANE_VARIANT)/src < $(LANE_VARIANT_PATCH)
	$(MAKE) --no-print-directory lane-variant-synthesis
	python3 flow/join_netlist.py --top $(TOP) --out $(LANE_VARIANT)/synth.v $(LANE_VARIANT)/rest/synth.v $(LANE_VARIANT)/lane/synth.v
	python3 flow/compare_lanes.py --lanes 8 --rest $(REST_DIR)/synth.v $(LANE_VARIANT)/rest/synth.v \
	  $(SYNTH_DIR)/synth.v $(LANE_VARIANT)/synth.v > $(LANE_VARIANT)/lanes.txt; \
	  status=$$?; cat $(LANE_VARIANT)/lanes.txt; exit $$status

lane-variant-synthesis: RTL_FILES = $(patsubst $(patsubst $(ROOT)/%,%,$(RESPIN_SRC))/%,$(LANE_VARIANT)/src/%,$(RESPIN_RTL))
lane-variant-synthesis:
	$(call run_synthesis,$(LANE_VARIANT)/lane,,,,$(LANE_MODULE))
	$(call run_synthesis,$(LANE_VARIANT)/rest,$(firstword $(FLOW_SDC)),,$(LANE_MODULE))

# the comparison must fail on a lane with one cell of another size
lane-compare-faults: $(SYNTH_DIR)/synth.v
	mkdir -p $(LANE_VARIANT)
	sed '0,/^  DFFHQNx1_ASAP7_75t_R \\g_lane\[5\]/s//  DFFHQNx2_ASAP7_75t_R \\g_lane[5]/' $< > $(LANE_VARIANT)/resized.v
	! cmp -s $< $(LANE_VARIANT)/resized.v || { echo "lane-compare-faults: no cell of lane 5 resized"; exit 1; }
	if python3 flow/compare_lanes.py --lanes 8 --rest $(REST_DIR)/synth.v $(REST_DIR)/synth.v \
	  $< $(LANE_VARIANT)/resized.v > $(LANE_VARIANT)/resized.txt; then \
	  echo "FAIL the lane comparison passed a resized cell"; exit 1; fi
	grep -q 'DIFFERENT' $(LANE_VARIANT)/resized.txt && echo "lane-compare-faults: a resized cell of lane 5 fails the comparison"

.PHONY: lane-variant lane-variant-synthesis lane-compare-faults

# release 1.0's floorplan, built by release 1.0's own make when it is out of
# date, and copied as for release 2.0
$(R10_BUILD)/floorplan/floorplan.mk: FORCE
	$(MAKE) --no-print-directory GRADE= $@

$(BUILD)/floorplan/floorplan.mk: $(R10_BUILD)/floorplan/floorplan.mk
	rm -rf $(BUILD)/floorplan && mkdir -p $(BUILD)/floorplan
	cp $(addprefix $(R10_BUILD)/floorplan/,floorplan.json floorplan_data.tcl VDD.vsrc VSS.vsrc power_sources.toml) $(BUILD)/floorplan/
	{ echo '# copied from release 1.0 $<'; \
	  sed 's#^export FLOORPLAN_DATA = .*#export FLOORPLAN_DATA = $(BUILD)/floorplan/floorplan_data.tcl#' $<; } > $@

FLOORPLAN_SDC := constraints/vpu_flow.sdc

# spare cells, inserted after the scan stitch at the first global placement.
# SPARES=0 lays the netlist out without them, for the area that sets their
# budget
#
# The minimum cluster alone: with an XOR2 and a buffer in every cluster the
# layout filled the L to 54.52% (r28-respin-layout)
SPARES           ?= 1
SPARE_PITCH_UM   := 30
SPARE_FLOP_EVERY := 2
SPARE_EXTRA      :=
SPARE_REPORT     := $(BUILD)/spares/inserted.txt
SPARE_VARS        = $(if $(filter 1,$(SPARES)),POST_GLOBAL_PLACE_SKIP_IO_TCL=$(ROOT)/flow/hooks/post_global_place_spares.tcl \
  SPARE_CELLS_TCL=$(ROOT)/flow/spare_cells.tcl SPARE_PITCH_UM=$(SPARE_PITCH_UM) SPARE_FLOP_EVERY=$(SPARE_FLOP_EVERY) \
  SPARE_EXTRA="$(SPARE_EXTRA)" SPARE_REPORT=$(SPARE_REPORT))
GRADE_PLACE_SOURCES = $(if $(filter 1,$(SPARES)),flow/hooks/post_global_place_spares.tcl flow/spare_cells.tcl)
GRADE_STAMP_VARS    = $(SPARE_VARS)

GRADE_FLOW_VARS      = $(SPARE_VARS)
GRADE_ROUTE_STAMP    = $(GRADE_FLOW_VARS)

# the post-route ECO lifts every hold endpoint under its margin. At 10 ps,
# the margin before r33-reset-hold, it added 1,256 cells (97 um2) to a
# routed layout whose worst hold was already 9.2 ps, which took the L over
# 54.5% (r28-respin-layout); 5 ps, now every release's margin, keeps room
# for sign-off's timing, 1.8 ps below the router's there
GRADE_ECO_VARS = ECO_HOLD_MARGIN=5

# the project's own checks of release 1.2: those of release 2.0, and the spares
SHARES_NETLISTS  := $(SYNTH_DIR)/synth.v $(BUILD)/placed.v $(BUILD)/final.v
RESET_NETLISTS   := $(SYNTH_DIR)/synth.v $(BUILD)/placed.v $(BUILD)/final.v
FLOORPLAN_LAYOUT := $(BUILD)/final.def
OWN_CHECKS       := check-latency check-shares check-final compare-floorplan reset-sim shift-sim shift-current \
  clock-report check-spares check-spares-faults

include flow/spares.make

# the routed layout with the spare cells marked
SPARE_NAMES := $(BUILD)/spares/names.txt

respin-picture: $(BUILD)/final.def
	awk '$$1 ~ /^spare_/ {print $$1}' $(SPARE_REPORT) > $(SPARE_NAMES)
	$(PICTURE) --def $< --mark $(SPARE_NAMES) --mark-label "spare cells" --png $(BUILD)/final_spares.png \
	  > $(BUILD)/spare_picture.log 2>&1 || { tail -20 $(BUILD)/spare_picture.log; exit 1; }
	cat $(BUILD)/spare_picture.log

.PHONY: respin-picture

# sign-off in both configurations, then the own checks after the shift run,
# whose power the shift current is scaled to, and the checks of the views
respin-signoff: $(BUILD)/final.def views
	mkdir -p $(SIGNOFF_OUT)
	status=0; \
	$(MAKE) --no-print-directory power-sources || status=1; \
	$(SIGNOFF_RUN) --out $(SIGNOFF_OUT)/$(SIGNOFF_NAME) $(SIGNOFF_CONFIG) || status=1; \
	$(SIGNOFF_RUN) --out $(SIGNOFF_OUT)/$(SIGNOFF_NAME)-shift signoff/vpu_$(GRADE)_shift.toml || status=1; \
	$(MAKE) --no-print-directory signoff-own-checks > $(SIGNOFF_OUT)/$(SIGNOFF_NAME)_own_checks.log 2>&1 || status=1; \
	cat $(SIGNOFF_OUT)/$(SIGNOFF_NAME)_own_checks.log; \
	$(MAKE) --no-print-directory view-checks || status=1; \
	exit $$status

.PHONY: respin-signoff
