# worst paths, insertion delay and skew of the routed layout

REPORTS_DIR    := $(FLOW_BUILD)/reports
REPORT_SDC_DIR ?= constraints
REPORT_DB       = $(ORFS_RESULTS)/6_final.odb
REPORT_CORNERS := slow fast
PATH_COUNT     := 5
SRAM_COUNT     := 10
SHIFT_MODE     := shift
SHIFT_CLOCKS   := shift_clk0 shift_clk1 shift_clk2 shift_clk3
MODE_CLOCKS    := func:clk,ring_clk capture:clk,ring_clk \
  shift:clk,ring_clk,shift_clk0,shift_clk1,shift_clk2,shift_clk3

corner_libs = $(if $(filter fast,$(1)),$(FAST_LIBS),$(TIMING_LIBS))

# one mode at one corner a session, because a generated clock mixes the corners
# when several are loaded: $(1) script, $(2) mode, $(3) corner, $(4) out, $(5) more variables
define report_session
	cd $(ROOT) && STAGE_DB=$(REPORT_DB) TIMING_MODE=$(2) TIMING_CORNER=$(3) TIMING_LIBS="$(call corner_libs,$(3))" \
	  STAGE_PARASITICS=$(ORFS_RESULTS)/6_final_$(3).spef TIMING_SDC=$(REPORT_SDC_DIR)/vpu_$(2).sdc \
	  REPORT_OUT=$(4) PLATFORM_DIR=$(PLATFORM_DIR) $(5) \
	  $(ROUTER) flow/hooks/$(1) > $(4)/$(2).$(3).log 2>&1 || { tail -20 $(4)/$(2).$(3).log; exit 1; }

endef

# the database is not a prerequisite, so that a report on a copied results
# folder never starts the flow. A missing file stops the session instead
path_session = $(call report_session,path_report.tcl,$(1),$(2),$(REPORTS_DIR)/paths, \
  PATH_COUNT=$(PATH_COUNT) SHIFT_CLOCKS="$(if $(filter $(SHIFT_MODE),$(1)),$(SHIFT_CLOCKS))")

paths:
	rm -rf $(REPORTS_DIR)/paths
	mkdir -p $(REPORTS_DIR)/paths
	$(foreach mode,$(MODES),$(foreach corner,$(REPORT_CORNERS),$(call path_session,$(mode),$(corner))))
	python3 flow/hooks/path_summary.py --reports $(REPORTS_DIR)/paths --modes "$(MODES)" \
	  --shift-mode $(SHIFT_MODE) --shift-clocks "$(SHIFT_CLOCKS)" --macros "$(MACROS)" --count $(PATH_COUNT) \
	  --out $(REPORTS_DIR)

clock-report:
	rm -rf $(REPORTS_DIR)/clocks
	mkdir -p $(REPORTS_DIR)/clocks
	$(foreach mode,$(MODES),$(foreach corner,$(REPORT_CORNERS), \
	  $(call report_session,clock_report.tcl,$(mode),$(corner),$(REPORTS_DIR)/clocks)))
	python3 flow/hooks/clock_summary.py --reports $(REPORTS_DIR)/clocks --clocks "$(MODE_CLOCKS)" \
	  --corners "$(REPORT_CORNERS)" --macros $(SRAM_COUNT) --out $(REPORTS_DIR)

.PHONY: paths clock-report
