# release 1.1: the saturation flag as an ECO on release 1.0's routed database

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

# synthesis of the patched RTL, with the same script and settings as release
# 1.0, and its operators built as release 1.0's were, so that sign-off can
# prove the ECO's netlist, which is release 1.0's with cells added, against
# it. Release 1.0's synthesis is no prerequisite here, because the target's
# variables would pass to it: its record of choices must exist already
# (make synth), and the stamp fails without it
ECO1_LIKE := $(SYNTH_DIR)/reports/synth_choices.txt
$(ECO1_STAMPS)/synth.sha: $(ECO1_SRC)/design.json FORCE
	$(call stamp,$(ECO1_RTL_FILES) $(ECO1_LIKE) tools/synth.tcl tools/tools.mk $(FLOW_SDC),$(SYNTH_CELL_LIBS) $(MACRO_LIBS) $(SYNTH_DONT_USE) $(TOOL_VERSIONS))

$(ECO1_SYNTH)/synth.v: RTL_FILES = $(ECO1_RTL_FILES)
$(ECO1_SYNTH)/synth.v: SYNTH_LIKE = $(ECO1_LIKE)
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

# equivalence of the patched RTL with its own synthesis, guided by that
# run's stages, as release 1.0's is proved. Sign-off's equiv then proves
# the ECO's netlist against this synthesis
ECO1_EQUIV_NETLIST ?= $(ECO1_SYNTH)/synth.v
eco1-equivalence: RTL_FILES = $(ECO1_RTL_FILES)
eco1-equivalence: SYNTH_DIR = $(ECO1_SYNTH)
eco1-equivalence: $(ECO1_SYNTH)/synth.v
	test -s $(ECO1_EQUIV_NETLIST) || { echo "eco1-equivalence: no netlist $(ECO1_EQUIV_NETLIST)"; exit 1; }
	$(call run_equivalence,$(ECO1_EQUIV_NETLIST),$(realpath $(ECO1))/equivalence/$(basename $(notdir $(ECO1_EQUIV_NETLIST))))

# the ECO on release 1.0's final database: new cells, scan links and an
# incremental route (eco/eco1.tcl), then the flow's post-route repair stage
# as in release 1.0, then the final report and GDS of the flow
ECO1_FLOW    := $(ECO1)/flow
ECO1_RESULTS := $(ECO1_FLOW)/results/asap7/$(TOP)/base
ECO1_LOGS    := $(ECO1_FLOW)/logs/asap7/$(TOP)/base
ECO1_START   := $(ORFS_RESULTS)/6_final.odb
ECO1_ORFS     = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROOT)/flow/config.mk \
  WORK_HOME=$(ECO1_FLOW) SYNTH_NETLIST_FILES=$(ECO1_SYNTH)/synth.v $(FLOW_TOOL_VARS) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)" FLOORPLAN_MK=$(FLOORPLAN_MK)
ECO1_PATCH_SOURCES = $(ECO1_START) $(ECO1_LOGIC)/cells.tcl eco/eco1.tcl flow/hooks/pre_global_route.tcl \
  $(BUILD)/scan/scan_chains.txt

$(ECO1_STAMPS)/patch.sha: $(BUILD)/final.def $(ECO1_LOGIC)/cells.tcl FORCE
	$(call stamp,$(ECO1_PATCH_SOURCES),$(FLOW_DONT_USE))

$(ECO1_RESULTS)/5_5_eco1.odb: $(ECO1_STAMPS)/patch.sha
	rm -rf $(ECO1_FLOW) $(ECO1)/patch $(ECO1)/eco $(ECO1)/scan $(ECO1)/final.*
	mkdir -p $(ECO1_RESULTS) $(ECO1)/patch $(ECO1)/scan
	cp $(ORFS_RESULTS)/1_2_yosys.sdc $(ORFS_RESULTS)/5_route.sdc $(ECO1_RESULTS)/
	$(ECO1_ORFS) run RUN_SCRIPT=$(ROOT)/eco/eco1.tcl RUN_LOG_NAME_STEM=5_5_eco1 \
	  ECO1_INPUT=$(ECO1_START) ECO1_OUTPUT=$@.new ECO1_DIR=$(ECO1)/patch ECO1_CELLS=$(ECO1_LOGIC)/cells.tcl \
	  ECO1_CHAINS_IN=$(BUILD)/scan/scan_chains.txt ECO1_CHAINS_OUT=$(ECO1)/scan/scan_chains.txt \
	  > $(ECO1)/patch/eco1.log 2>&1 || { tail -20 $(ECO1)/patch/eco1.log; exit 1; }
	python3 $(TOOLS_DIR)/route_overflow.py "eco1: incremental global route" $(ECO1)/patch/eco1.log
	cat $(ECO1)/patch/eco1_report.txt
	mv $@.new $@

ECO1_REPAIR := $(ECO1)/eco
$(ECO1_RESULTS)/5_route.odb: $(ECO1_RESULTS)/5_5_eco1.odb $(ECO_SOURCES)
	rm -rf $(ECO1_REPAIR) $@ $(ECO1_RESULTS)/6_*
	mkdir -p $(ECO1_REPAIR)
	$(ECO1_ORFS) run RUN_SCRIPT=$(ROOT)/flow/hooks/eco.tcl RUN_LOG_NAME_STEM=5_6_repair \
	  ECO_INPUT=$< ECO_OUTPUT=$(ECO1_RESULTS)/5_6_repair.odb ECO_DIR=$(ECO1_REPAIR) ECO_SDC_DIR=constraints \
	  ECO_MODES="$(MODES)" ECO_SLOW_LIBS="$(TIMING_LIBS)" ECO_FAST_LIBS="$(FAST_LIBS)" \
	  > $(ECO1_REPAIR)/eco.log 2>&1 || { tail -20 $(ECO1_REPAIR)/eco.log; exit 1; }
	for section in $(ECO_REPORT_SECTIONS); do \
	  grep -q "^$$section$$" $(ECO1_REPAIR)/eco_report.txt || { echo "eco1: no section '$$section' in the repair report"; exit 1; }; \
	done
	cat $(ECO1_REPAIR)/eco_report.txt
	mv $(ECO1_RESULTS)/5_6_repair.odb $@

$(ECO1_RESULTS)/6_final.odb: $(ECO1_RESULTS)/5_route.odb $(FINAL_SOURCES)
	rm -f $(ECO1_RESULTS)/6_*
	$(ECO1_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(ECO1)/final.def: $(ECO1_RESULTS)/6_final.odb
	$(ECO1_ORFS) do-gds
	cp $(ECO1_RESULTS)/6_final.def $@
	cp $(ECO1_RESULTS)/6_final.v $(ECO1)/final.v
	cp $(ECO1_RESULTS)/6_final.gds $(ECO1)/final.gds

eco1-patch: $(ECO1_RESULTS)/5_5_eco1.odb
eco1: $(ECO1)/final.def

.PHONY: eco1 eco1-patch

# slack of the ECO's paths in every mode, setup at SS and hold at FF, one
# corner a session
ECO1_PATHS := $(ECO1)/paths
define eco1_path_session
	cd $(ROOT) && STAGE_DB=$(ECO1_RESULTS)/6_final.odb STAGE_PARASITICS=$(ECO1_RESULTS)/6_final_$(2).spef \
	  TIMING_MODE=$(1) TIMING_CORNER=$(2) TIMING_LIBS="$(call corner_libs,$(2))" TIMING_SDC=constraints/vpu_$(1).sdc \
	  REPORT_OUT=$(ECO1_PATHS) PLATFORM_DIR=$(PLATFORM_DIR) $(ROUTER) eco/eco1_paths.tcl \
	  > $(ECO1_PATHS)/$(1).$(2).log 2>&1 || { tail -20 $(ECO1_PATHS)/$(1).$(2).log; exit 1; }

endef

eco1-paths:
	rm -rf $(ECO1_PATHS) && mkdir -p $(ECO1_PATHS)
	$(foreach mode,$(MODES),$(foreach corner,$(REPORT_CORNERS),$(call eco1_path_session,$(mode),$(corner))))
	cat $(ECO1_PATHS)/*.eco1.txt

.PHONY: eco1-paths

# unit tests of the patched copy: the datapath units, the register block's
# saturation flag and the ring
ECO1_UNIT := $(ECO1)/unit
eco1-unit: $(ECO1_SRC)/design.json
	mkdir -p $(ECO1_UNIT)
	cd $(ECO1_SRC) && python3 tests/unit/run_datapath.py --build $(ECO1_UNIT)/datapath --threads $(THREADS)
	cd $(ECO1_SRC) && python3 tests/unit/run_config.py --build $(ECO1_UNIT)/config --threads $(THREADS)
	cd $(ECO1_SRC) && python3 tests/unit/run_ring.py --build $(ECO1_UNIT)/ring

# CI: sign-off's lock, design and bench checks on the patched copy, and its unit tests
ECO1_CI_THREADS ?= 4
eco1-ci: $(ECO1_SRC)/design.json
	signoff run $(ECO1_CONFIG) -j $(ECO1_CI_THREADS) --out $(ROOT)/build/signoff/vpu-eco1.ci --only lock,design,bench
	$(MAKE) --no-print-directory eco1-unit THREADS=$(ECO1_CI_THREADS)

.PHONY: eco1-ci eco1-unit
