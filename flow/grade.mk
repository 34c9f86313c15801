# release 2.0: the 900 MHz speed grade of release 1.0's RTL (GRADE=900).
# It takes release 1.0's synthesis and floorplan, lays them out anew at the
# grade's period in build/vpu900, and brings in SLVT by its own swap step,
# which the flow's repairs never use

ifeq ($(GRADE),)
MODE_SDC_DIR := constraints

# the grade's targets from release 1.0's make: vpu900-TARGET is make GRADE=900 TARGET
vpu900-%: FORCE
	$(MAKE) --no-print-directory GRADE=900 $*

# release 1.2's targets: vpu12-TARGET is make GRADE=12 TARGET
vpu12-%: FORCE
	$(MAKE) --no-print-directory GRADE=12 $*

# what CI checks of release 1.2 without laying it out: its two
# configurations read, the bottom-up synthesis, the lanes against the variant
# with a register added outside them, and the comparison failing on a
# resized lane cell
respin-ci:
	signoff validate signoff/vpu_12.toml
	signoff validate signoff/vpu_12_shift.toml
	$(MAKE) --no-print-directory GRADE=12 lane-variant lane-compare-faults

# what CI checks of the grade without laying it out: its two configurations
# read, and the floorplan comparison failing on a moved macro and a moved
# pin of release 1.0's placed layout
grade-ci: $(BUILD)/placed.def
	signoff validate signoff/vpu_900.toml
	signoff validate signoff/vpu_900_shift.toml
	$(MAKE) --no-print-directory compare-floorplan-faults FLOORPLAN_REFERENCE=$(BUILD)/placed.def

.PHONY: grade-ci respin-ci

else ifeq ($(GRADE),12)
include flow/respin.mk

else
MODE_SDC_DIR    := constraints/vpu$(GRADE)
GRADE_SDC       := $(MODE_SDC_DIR)/vpu_flow.sdc
GRADE_SDC_FILES := $(sort $(wildcard $(MODE_SDC_DIR)/*.sdc))
REPORT_SDC_DIR  := $(MODE_SDC_DIR)
CHECKS_BUILD    := $(BUILD)/checks
# the flow's own repairs make no Vt swap, so that SLVT comes only from the
# swap step below, and they mend no setup: the tree stage repairs hold alone
# (post_cts.tcl), global routing repairs nothing, and the post-route ECO
# fixes hold and electrical limits as in release 1.0. Setup repair by sizing
# and buffering grew the cells by 276 um2 over release 1.0 at the tree stage
# of a first run, three times the grade's area budget
GRADE_FLOW_VARS  = ASAP7_USE_VT="$(FLOW_VT)" SDC_FILE=$(ROOT)/$(GRADE_SDC) BACKEND_SDC=$(ROOT)/$(GRADE_SDC) \
  SKIP_VT_SWAP=1 SKIP_CRIT_VT_SWAP=1 SKIP_INCREMENTAL_REPAIR=1

# release 1.0's netlist and floorplan, built by release 1.0's own make when
# they are out of date. The grade's synthesis folder is a copy of release
# 1.0's, with the stages and hints that the equivalence check reads, and its
# floorplan folder a copy of release 1.0's generated floorplan, which the
# flow's floorplan stage then draws with release 1.0's constraints, so that
# its timing repair finds nothing to change, as in release 1.0. Placement
# and every later stage read the grade's constraints
GRADE_TAKES_R10_NETLIST := 1
GRADE_SYNTH_INPUTS      := $(R10_BUILD)/synth/synth.v
$(STAMPS)/synth.sha: $(R10_BUILD)/synth/synth.v

$(R10_BUILD)/synth/synth.v $(R10_BUILD)/floorplan/floorplan.mk: FORCE
	$(MAKE) --no-print-directory GRADE= $@

$(BUILD)/floorplan/floorplan.mk: $(R10_BUILD)/floorplan/floorplan.mk
	rm -rf $(BUILD)/floorplan && mkdir -p $(BUILD)/floorplan
	cp $(addprefix $(R10_BUILD)/floorplan/,floorplan.json floorplan_data.tcl VDD.vsrc VSS.vsrc) $(BUILD)/floorplan/
	{ echo '# copied from release 1.0 $<'; \
	  sed 's#^export FLOORPLAN_DATA = .*#export FLOORPLAN_DATA = $(BUILD)/floorplan/floorplan_data.tcl#' $<; } > $@

FLOORPLAN_SDC      := constraints/vpu_flow.sdc
grade_floorplan_sdc = echo 'source $(ROOT)/$(GRADE_SDC)' > $(ORFS_RESULTS)/2_floorplan.sdc

grade_netlist = rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR) && cp -r $(addprefix $(R10_BUILD)/synth/,synth.v stages hints reports) $(SYNTH_DIR)/

# the SLVT swap: after placement with ideal clocks, in the tree stage ahead of
# the flow's repair, and on the routed database ahead of the post-route ECO.
# Each target is a setup slack at SS in ps; the budget stays half a point
# under the specification's 25%, since the tree and hold buffers only add cells
VT_SWAP_MAX_SHARE := 0.245
VT_SWAP_PLACED_PS := 20
VT_SWAP_CTS_PS    := 10
VT_SWAP_ROUTED_PS := 5
VT_SWAP_PATHS     := 3000
VT_SWAP_ROUNDS    := 30
VT_DIR            := $(BUILD)/vt
VT_SWAP_SETTINGS   = $(VT_SWAP_MAX_SHARE) $(VT_SWAP_PLACED_PS) $(VT_SWAP_CTS_PS) $(VT_SWAP_ROUTED_PS) \
  $(VT_SWAP_PATHS) $(VT_SWAP_ROUNDS)
GRADE_PLACE_SOURCES := flow/hooks/vt_swap.tcl flow/hooks/vt_swap_proc.tcl $(GRADE_SDC_FILES)
GRADE_CTS_SOURCES   := flow/hooks/vt_swap_proc.tcl $(GRADE_SDC_FILES)
GRADE_CTS_VARS       = VT_SWAP_CTS_PS=$(VT_SWAP_CTS_PS) VT_SWAP_MAX_SHARE=$(VT_SWAP_MAX_SHARE) \
  VT_SWAP_PATHS=$(VT_SWAP_PATHS) VT_SWAP_ROUNDS=$(VT_SWAP_ROUNDS) VT_SWAP_CTS_REPORT=$(VT_DIR)/cts.txt
GRADE_STAMP_VARS     = $(VT_SWAP_SETTINGS) $(FLOW_VT)
GRADE_ROUTE_STAMP    = $(GRADE_FLOW_VARS)

# $(1) database in, $(2) out, $(3) tag, $(4) 1 once the tree is built, $(5) parasitics, $(6) target
vt_swap_step = mkdir -p $(VT_DIR) && cd $(ROOT) && VT_SWAP_INPUT=$(1) VT_SWAP_OUTPUT=$(2) VT_SWAP_TAG=$(3) \
  VT_SWAP_LIBS="$(TIMING_LIBS)" VT_SWAP_SLVT_LEF=$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  VT_SWAP_SDC=$(GRADE_SDC) VT_SWAP_TREE_BUILT=$(4) VT_SWAP_PARASITICS=$(5) VT_SWAP_TARGET_PS=$(6) \
  VT_SWAP_MAX_SHARE=$(VT_SWAP_MAX_SHARE) VT_SWAP_PATHS=$(VT_SWAP_PATHS) VT_SWAP_ROUNDS=$(VT_SWAP_ROUNDS) \
  VT_SWAP_REPORT=$(VT_DIR)/$(3).txt PLATFORM_DIR=$(PLATFORM_DIR) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
  $(ROUTER) flow/hooks/vt_swap.tcl > $(VT_DIR)/$(3).log 2>&1 && cat $(VT_DIR)/$(3).txt || \
  { tail -20 $(VT_DIR)/$(3).log; exit 1; }

grade_place_swap = mv $(1) $(basename $(1))_before_vt.odb && \
  $(call vt_swap_step,$(basename $(1))_before_vt.odb,$(1),placed,0,placement,$(VT_SWAP_PLACED_PS))

# the project's own checks of the grade: those of release 1.0, with the final
# netlist counted and simulated from reset too, the floorplan against release
# 1.0's, and insertion delay and skew by clock
SHARES_NETLISTS  := $(SYNTH_DIR)/synth.v $(BUILD)/placed.v $(BUILD)/final.v
RESET_NETLISTS   := $(SYNTH_DIR)/synth.v $(BUILD)/placed.v $(BUILD)/final.v
FLOORPLAN_LAYOUT := $(BUILD)/final.def
OWN_CHECKS       := check-latency check-shares check-final compare-floorplan reset-sim shift-sim shift-current \
  clock-report

# sign-off of the grade in both configurations, then its own checks after
# the shift run, whose power the shift current is scaled to, and the checks
# of its views. Every step runs, and the target fails if any of them fails
grade-signoff: $(BUILD)/final.def views
	mkdir -p $(SIGNOFF_OUT)
	status=0; \
	$(MAKE) --no-print-directory power-sources || status=1; \
	$(SIGNOFF_RUN) --out $(SIGNOFF_OUT)/$(SIGNOFF_NAME) $(SIGNOFF_CONFIG) || status=1; \
	$(SIGNOFF_RUN) --out $(SIGNOFF_OUT)/$(SIGNOFF_NAME)-shift signoff/vpu_$(GRADE)_shift.toml || status=1; \
	$(MAKE) --no-print-directory signoff-own-checks > $(SIGNOFF_OUT)/$(SIGNOFF_NAME)_own_checks.log 2>&1 || status=1; \
	cat $(SIGNOFF_OUT)/$(SIGNOFF_NAME)_own_checks.log; \
	$(MAKE) --no-print-directory view-checks || status=1; \
	exit $$status

.PHONY: grade-signoff

# the early IR estimate at 900 MHz, with the SLVT leakage that the numbers'
# swap of release 1.0's layout adds at the typical corner
IR_CLOCK_SCALE   := 1.125
IR_CELL_EXTRA_MW  = $(shell python3 -c 'import sys; a, b = (float(open(f).read().split()[1]) for f in sys.argv[1:]); print(f"{b - a:.4f}")' \
  $(NUMBERS_DIR)/release_1_0/leakage.txt $(NUMBERS_DIR)/swapped/leakage.txt)

# numbers before any layout: release 1.0's routed database timed at the
# grade's period in every mode at SS and FF, with its own parasitics, then
# swapped to SLVT on a copy as the grade's step would, and timed again
NUMBERS_DIR := $(BUILD)/numbers
R10_RESULTS := $(R10_BUILD)/flow/results/asap7/vpu/base
NUMBERS_DB  := $(NUMBERS_DIR)/release_1_0_swapped.odb

# leakage at the typical corner: $(1) database, $(2) out
leakage = cd $(ROOT) && LEAKAGE_LIBS="$(TYPICAL_LIBS)" STAGE_DB=$(1) LEAKAGE_SDC=$(MODE_SDC_DIR)/vpu_func.sdc \
  LEAKAGE_OUT=$(2) $(ROUTER) flow/hooks/leakage.tcl > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }

numbers:
	rm -rf $(NUMBERS_DIR) && mkdir -p $(NUMBERS_DIR)/release_1_0 $(NUMBERS_DIR)/swapped
	$(foreach mode,$(MODES),$(foreach corner,slow fast,$(call time_stage,$(R10_RESULTS)/6_final.odb,$(mode),$(corner),$(call corner_libs,$(corner)),$(R10_RESULTS)/6_final_$(corner).spef,$(NUMBERS_DIR)/release_1_0)$(newline)))
	$(call vt_swap_step,$(R10_RESULTS)/6_final.odb,$(NUMBERS_DB),numbers,1,$(R10_RESULTS)/6_final_slow.spef,$(VT_SWAP_ROUTED_PS))
	$(foreach mode,$(MODES),$(foreach corner,slow fast,$(call time_stage,$(NUMBERS_DB),$(mode),$(corner),$(call corner_libs,$(corner)),$(R10_RESULTS)/6_final_$(corner).spef,$(NUMBERS_DIR)/swapped)$(newline)))
	$(call leakage,$(R10_RESULTS)/6_final.odb,$(NUMBERS_DIR)/release_1_0/leakage.txt)
	$(call leakage,$(NUMBERS_DB),$(NUMBERS_DIR)/swapped/leakage.txt)
	python3 flow/hooks/worst_paths.py $(NUMBERS_DIR)/release_1_0/func.slow.setup.rpt 20 > $(NUMBERS_DIR)/worst_paths.txt
	for stage in release_1_0 swapped; do echo "$$stage"; cat $(NUMBERS_DIR)/$$stage/*.summary $(NUMBERS_DIR)/$$stage/leakage.txt; done
	cat $(NUMBERS_DIR)/worst_paths.txt

.PHONY: numbers

# the routed and filled database, swapped on its extracted parasitics, is
# what the ECO starts from (its rule is in backend.make). The routed layout
# is built to the routed swap's target, and the ECO may take setup down to
# that target and no further: its hold buffers sit in front of register
# inputs that long paths share (in a first run a hold buffer in front of
# u_tile_ingress.ready_q took the worst setup in func from 10.7 to 6.3 ps,
# on the path from tile_valid)
ECO_START = $(ORFS_RESULTS)/5_3_vt.odb
GRADE_ECO_VARS = ECO_SETUP_FLOOR=$(VT_SWAP_ROUTED_PS)
endif
