# why the patched synthesis builds lane products otherwise: variants of the
# released RTL, each synthesized with release 1.0's record of choices, and
# the lanes whose products are built as in release 1.0. released is the
# released RTL unchanged, release11 the change itself. The variants that
# add a file of the box below synthesize it in a run of its own and the
# design around it as a black box; the table reads the design's run
ECO1_CAUSE          := $(ECO1)/cause
ECO1_CAUSE_VARIANTS := released $(sort $(basename $(notdir $(wildcard eco/cause/*.patch)))) release11
ECO1_CAUSE_THREADS  ?= 5
ECO1_CAUSE_BOX      := vpu_saturation
ECO1_CAUSE_RELEASED := $(RTL_FILES)

.PHONY: eco1-cause eco1-cause-variant eco1-cause-box

eco1-cause:
	test -s $(SYNTH_DIR)/reports/synth_choices.txt || { echo "eco1-cause: no record of release 1.0's synthesis, make synth first"; exit 1; }
	rm -rf $(ECO1_CAUSE)
	for variant in $(ECO1_CAUSE_VARIANTS); do \
	  $(MAKE) --no-print-directory eco1-cause-variant VARIANT=$$variant THREADS=$(ECO1_CAUSE_THREADS) || exit 1; \
	done
	python3 $(TOOLS_DIR)/lane_products.py $(SYNTH_DIR) $(ECO1_CAUSE_VARIANTS:%=$(ECO1_CAUSE)/%/synth) \
	  > $(ECO1_CAUSE)/lane_products.txt || { cat $(ECO1_CAUSE)/lane_products.txt; exit 1; }
	cat $(ECO1_CAUSE)/lane_products.txt

ECO1_CAUSE_SRC      = $(ECO1_CAUSE)/$(VARIANT)/src
ECO1_CAUSE_BOX_FILE = $(ECO1_CAUSE_SRC)/rtl/$(ECO1_CAUSE_BOX).sv
ECO1_CAUSE_APART    = $(if $(filter-out released release11,$(VARIANT)),$(shell grep -l '^+++ b/rtl/$(ECO1_CAUSE_BOX).sv' eco/cause/$(VARIANT).patch))

eco1-cause-variant: SYNTH_LIKE = $(SYNTH_DIR)/reports/synth_choices.txt
eco1-cause-variant: RTL_FILES = $(if $(ECO1_CAUSE_APART),$(ECO1_CAUSE_BOX_FILE)) $(patsubst rtl/%,$(ECO1_CAUSE_SRC)/rtl/%,$(ECO1_CAUSE_RELEASED))
eco1-cause-variant:
	mkdir -p $(ECO1_CAUSE_SRC)
	cp -r rtl $(ECO1_CAUSE_SRC)/
	$(if $(filter-out released,$(VARIANT)),patch -p1 --quiet --no-backup-if-mismatch -d $(ECO1_CAUSE_SRC) \
	  < $(if $(filter release11,$(VARIANT)),eco/rtl.patch,eco/cause/$(VARIANT).patch))
	$(if $(ECO1_CAUSE_APART),$(MAKE) --no-print-directory eco1-cause-box VARIANT=$(VARIANT) THREADS=$(THREADS))
	$(call run_synthesis,$(ECO1_CAUSE)/$(VARIANT)/synth,$(firstword $(FLOW_SDC)),,$(if $(ECO1_CAUSE_APART),$(ECO1_CAUSE_BOX)))

# the box alone, with no SDC and no record of choices
eco1-cause-box: SYNTH_LIKE =
eco1-cause-box: RTL_FILES = $(ECO1_CAUSE_SRC)/rtl/vpu_pkg.sv $(ECO1_CAUSE_BOX_FILE)
eco1-cause-box:
	$(call run_synthesis,$(ECO1_CAUSE)/$(VARIANT)/box,,,,$(ECO1_CAUSE_BOX))
