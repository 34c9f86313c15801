# spare cells: the check of every stage against the insertion, its fault run, and the table for ECO work

SPARE_REPORT   := $(BUILD)/spares/inserted.txt
FLOORPLAN_JSON ?= $(BUILD)/floorplan/floorplan.json
SPARE_TABLE    ?= $(ROOT)/doc/release_1_2_spares.csv
SPARE_LEFS      = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x64 fakeram_256x128 fakeram7_256x32,$(PLATFORM_DIR)/lef/$(macro).lef)
SPARE_DEFS      = $(BUILD)/placed.def $(BUILD)/stages/4_cts.def $(BUILD)/stages/5_1_grt.def \
  $(BUILD)/stages/5_3_fillcell.def $(BUILD)/stages/5_route.def $(BUILD)/final.def
SPARE_INPUTS    = --report $(SPARE_REPORT) --floorplan $(FLOORPLAN_JSON) $(addprefix --lef ,$(SPARE_LEFS))

# the check reads what the flow has built and builds nothing, so a missing stage fails
check-spares:
	@missing=0; for file in $(SPARE_DEFS) $(SPARE_REPORT) $(FLOORPLAN_JSON); do \
	  test -f $$file || { echo "FAIL spares: $$file is missing"; missing=1; }; done; exit $$missing
	cd $(ROOT) && python3 checks/check_spares.py $(SPARE_DEFS) --final $(BUILD)/final.def $(SPARE_INPUTS)

check-spares-faults:
	cd $(ROOT) && python3 tests/checks/spare_faults.py $(BUILD)/placed.def $(SPARE_INPUTS) --out $(BUILD)/spares/faults

spare-table:
	@test -f $(BUILD)/final.def || { echo "FAIL spare table: $(BUILD)/final.def is missing"; exit 1; }
	cd $(ROOT) && python3 checks/spare_table.py $(BUILD)/final.def $(addprefix --lef ,$(SPARE_LEFS)) --out $(SPARE_TABLE)

.PHONY: check-spares check-spares-faults spare-table
