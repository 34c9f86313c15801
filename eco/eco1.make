# release 1.1: the saturation flag as an ECO on release 1.0's routed database

ECO1          := $(ROOT)/build/eco1
ECO1_SRC      := $(ECO1)/src
ECO1_STAMPS   := $(ECO1)/stamps
ECO1_SYNTH    := $(ECO1)/synth
ECO1_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO1_COPIED   := rtl tb model tests design.json
ECO1_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO1_SRC)/design.json"))["files"]))')
ECO1_CONFIG   := signoff/vpu_eco1.toml

.PHONY: eco1-src eco1-synth eco1-equivalence eco1-bench

# the patched copy of the sources, with the testbench's cases generated
# again by the patched model
$(ECO1_STAMPS)/src.sha: FORCE
	$(call stamp,$(ECO1_PATCHES) $(shell find $(ECO1_COPIED) -type f -not -name '*.pyc' | sort),)

$(ECO1_SRC)/design.json: $(ECO1_STAMPS)/src.sha
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r $(ECO1_COPIED) $(ECO1_SRC)/
	find $(ECO1_SRC) -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(ECO1_PATCHES); do \
	  patch -p1 --quiet --no-backup-if-mismatch -d $(ECO1_SRC) < $$patch || { echo "eco1: $$patch does not apply"; exit 1; }; \
	done
	cd $(ECO1_SRC) && python3 model/gen_cases.py > $(ECO1)/gen_cases.log 2>&1 || { tail -20 $(ECO1)/gen_cases.log; exit 1; }

eco1-src: $(ECO1_SRC)/design.json

# synthesis of the patched RTL, with the same script and settings as release 1.0
$(ECO1_STAMPS)/synth.sha: $(ECO1_SRC)/design.json FORCE
	$(call stamp,$(ECO1_RTL_FILES) tools/synth.tcl tools/tools.mk $(FLOW_SDC),$(SYNTH_CELL_LIBS) $(MACRO_LIBS) $(SYNTH_DONT_USE) $(TOOL_VERSIONS))

$(ECO1_SYNTH)/synth.v: RTL_FILES = $(ECO1_RTL_FILES)
$(ECO1_SYNTH)/synth.v: $(ECO1_STAMPS)/synth.sha
	$(call run_synthesis,$(ECO1_SYNTH),$(firstword $(FLOW_SDC)))

eco1-synth: $(ECO1_SYNTH)/synth.v

# the testbench, coverage and mutants on the patched copy
ECO1_BENCH_CHECKS ?= lock,design,bench,coverage,mutants
eco1-bench: $(ECO1_SRC)/design.json
	signoff run $(ECO1_CONFIG) -j $(THREADS) --out $(ROOT)/build/signoff/vpu-eco1.bench --only $(ECO1_BENCH_CHECKS)

# the new logic alone, synthesized for area; the ECO script places its gates
ECO1_LOGIC         := $(ECO1)/logic
ECO1_LOGIC_SOURCES := rtl/vpu_pkg.sv eco/eco1_logic.sv
$(ECO1_STAMPS)/logic.sha: FORCE
	$(call stamp,$(ECO1_LOGIC_SOURCES) tools/synth_logic.tcl tools/tools.mk,$(SYNTH_CELL_LIBS) $(SYNTH_DONT_USE) $(TOOL_VERSIONS))

$(ECO1_LOGIC)/logic.v: $(ECO1_STAMPS)/logic.sha
	$(call run_logic_synthesis,$(ECO1_LOGIC),vpu_eco1_logic,$(ECO1_LOGIC_SOURCES))

$(ECO1_LOGIC)/cells.tcl: $(ECO1_LOGIC)/logic.v eco/eco1_cells.py
	python3 eco/eco1_cells.py $< -o $@
