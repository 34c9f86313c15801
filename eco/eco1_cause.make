# why the patched synthesis builds lane products otherwise: variants of the
# released RTL, each synthesized with release 1.0's record of choices, and
# the lanes whose products are built as in release 1.0. released is the
# released RTL unchanged, release11 the change itself
ECO1_CAUSE          := $(ECO1)/cause
ECO1_CAUSE_VARIANTS := released $(sort $(basename $(notdir $(wildcard eco/cause/*.patch)))) release11
ECO1_CAUSE_THREADS  ?= 5

.PHONY: eco1-cause eco1-cause-variant

eco1-cause:
	test -s $(SYNTH_DIR)/reports/synth_choices.txt || { echo "eco1-cause: no record of release 1.0's synthesis, make synth first"; exit 1; }
	rm -rf $(ECO1_CAUSE)
	for variant in $(ECO1_CAUSE_VARIANTS); do \
	  $(MAKE) --no-print-directory eco1-cause-variant VARIANT=$$variant THREADS=$(ECO1_CAUSE_THREADS) \
	    RTL_FILES="$(patsubst rtl/%,build/eco1/cause/$$variant/src/rtl/%,$(RTL_FILES))" || exit 1; \
	done
	python3 $(TOOLS_DIR)/lane_products.py $(SYNTH_DIR) $(ECO1_CAUSE_VARIANTS:%=$(ECO1_CAUSE)/%/synth) \
	  > $(ECO1_CAUSE)/lane_products.txt || { cat $(ECO1_CAUSE)/lane_products.txt; exit 1; }
	cat $(ECO1_CAUSE)/lane_products.txt

eco1-cause-variant: SYNTH_LIKE = $(SYNTH_DIR)/reports/synth_choices.txt
eco1-cause-variant:
	mkdir -p $(ECO1_CAUSE)/$(VARIANT)/src
	cp -r rtl $(ECO1_CAUSE)/$(VARIANT)/src/
	$(if $(filter-out released,$(VARIANT)),patch -p1 --quiet --no-backup-if-mismatch -d $(ECO1_CAUSE)/$(VARIANT)/src \
	  < $(if $(filter release11,$(VARIANT)),eco/rtl.patch,eco/cause/$(VARIANT).patch))
	$(call run_synthesis,$(ECO1_CAUSE)/$(VARIANT)/synth,$(firstword $(FLOW_SDC)))
