# the project's own checks, for what sign-off does not measure

include $(ROOT)/tools/reset_sim.mk
include $(ROOT)/tools/shift_sim.mk

CHECKS_BUILD        ?= $(ROOT)/build/checks
CHECKS_TOP_MAKEFILE ?= $(ROOT)/Makefile
KIT_CELL_MODELS     := $(addprefix $(PLATFORM_DIR)/verilog/stdcell/, \
  asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v)
MACRO_MODELS        := sim/fakeram_256x64.sv sim/fakeram_256x128.sv sim/fakeram7_256x32.sv

# The checks read what the flow has built and build nothing of it, so a
# missing netlist fails the check. The final netlist joins them once it exists
SHARES_NETLISTS ?= $(SYNTH_DIR)/synth.v $(BUILD)/placed.v
SHIFT_NETLIST   ?= $(BUILD)/placed.v
SHIFT_CHAINS    ?= $(BUILD)/scan/scan_chains.txt
SHIFT_SEED      ?= 1
RESET_NETLISTS  ?= $(SYNTH_DIR)/synth.v $(BUILD)/placed.v

RESET_CELL_MODELS := $(addprefix $(CHECKS_BUILD)/reset/cells/, \
  asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v \
  asap7sc7p5t_OA_RVT_TT_201020.v empty.v asap7sc7p5t_SEQ_RVT_TT_220101.v)
RESET_NETLIST_RUNS := $(addprefix reset-sim-,$(notdir $(basename $(RESET_NETLISTS))))

# check-final, whose recipe is in the top Makefile, builds release 1.0's final
# layout when it is out of date. A layout given in FINAL_DEF is only read
check-final: $(filter $(BUILD)/final.def,$(FINAL_DEF))

.PHONY: own-checks check-latency check-shares reset-sim reset-sim-rtl shift-sim

check-latency:
	python3 checks/check_latency $(SYNTH_DIR)/synth.v --build $(CHECKS_BUILD)/latency

check-shares:
	@failed=0; for netlist in $(SHARES_NETLISTS); do \
	  echo "$$netlist"; python3 checks/check_shares.py $$netlist || failed=1; done; exit $$failed

# the RTL and every netlist, each from X and from random two-state starts. The
# RTL's assertions wait for four cycles of reset in a row, because a random
# start can leave a shorter pulse in the reset synchronizer
reset-sim: reset-sim-rtl $(RESET_NETLIST_RUNS)

reset-sim-rtl:
	$(call run_reset_sim,$(RTL_FILES) $(MACRO_MODELS) tests/reset/vpu_reset_tb.sv,$(KIT_CELL_MODELS),vpu_reset_tb,$(CHECKS_BUILD)/reset)

# one run for each netlist, named after its file
reset-sim-%:
	python3 checks/cell_models.py $(CHECKS_BUILD)/reset/cells > /dev/null
	$(call run_reset_sim_netlist,$(filter %/$*.v,$(RESET_NETLISTS)) $(MACRO_MODELS) tests/reset/vpu_reset_tb.sv,$(RESET_CELL_MODELS),vpu_reset_tb,$(CHECKS_BUILD)/reset/$*.log)

# Verilator, with flop models that update at the end of the time step, then
# the simulator with the kit's own models on the same stimulus
SHIFT_STIMULUS := $(CHECKS_BUILD)/shift/stimulus

shift-sim:
	python3 checks/shift_sim $(SHIFT_NETLIST) --chains $(SHIFT_CHAINS) --build $(CHECKS_BUILD)/shift --seed $(SHIFT_SEED)
	python3 checks/cell_models.py $(CHECKS_BUILD)/shift/kit_cells > /dev/null
	$(call run_shift_sim_four_state,$(SHIFT_NETLIST) $(MACRO_MODELS) tests/checks/shift_tb.sv,$(addprefix $(CHECKS_BUILD)/shift/kit_cells/,$(notdir $(RESET_CELL_MODELS))),+stimulus=$(SHIFT_STIMULUS) +shifts=$$(wc -l < $(SHIFT_STIMULUS)/in1.hex),$(CHECKS_BUILD)/shift/four_state.log)

# switching per core cycle in the shift window, on the staggered shift clocks
# and on shift_clk0 alone, from the stimulus that shift-sim writes
SHIFT_DEF       ?= $(basename $(SHIFT_NETLIST)).def
SHIFT_RUN       ?= unnamed
SHIFT_POWER_MW  ?=
SHIFT_POWER_RUN ?=
SHIFT_CURRENT   := $(CHECKS_BUILD)/shift_current

# one dumped run: $(1) case, $(2) plusargs of the case
shift_dump_case = $(call run_shift_dump,$(SHIFT_NETLIST) $(MACRO_MODELS) tests/checks/shift_tb.sv,$\
  $(addprefix $(SHIFT_CURRENT)/kit_cells/,$(notdir $(RESET_CELL_MODELS))),$\
  +stimulus=$(SHIFT_STIMULUS) +shifts=$$(wc -l < $(SHIFT_STIMULUS)/in1.hex) +dump=$(SHIFT_CURRENT)/$(1).vcd $(2),$\
  $(SHIFT_CURRENT)/$(1).log)

.PHONY: shift-current

shift-current:
	@test -s $(SHIFT_STIMULUS)/in1.hex || { echo "FAIL no stimulus in $(SHIFT_STIMULUS), run shift-sim first"; exit 1; }
	@test -n "$(SHIFT_POWER_MW)" -a -n "$(SHIFT_POWER_RUN)" || { echo "FAIL no shift power to scale to: give SHIFT_POWER_MW and SHIFT_POWER_RUN"; exit 1; }
	rm -f $(SHIFT_CURRENT)/*.vcd $(SHIFT_CURRENT)/*.log
	python3 checks/cell_models.py $(SHIFT_CURRENT)/kit_cells > /dev/null
	$(call shift_dump_case,staggered,)
	$(call shift_dump_case,one_clock,+one_shift_clock)
	python3 checks/shift_current.py --netlist $(SHIFT_NETLIST) --def $(SHIFT_DEF) --wire-rc $(PLATFORM_DIR)/setRC.tcl \
	  --staggered-log $(SHIFT_CURRENT)/staggered.log --staggered-dump $(SHIFT_CURRENT)/staggered.vcd \
	  --one-clock-log $(SHIFT_CURRENT)/one_clock.log --one-clock-dump $(SHIFT_CURRENT)/one_clock.vcd \
	  --power-mw $(SHIFT_POWER_MW) --power-run $(SHIFT_POWER_RUN) --run $(SHIFT_RUN) --out $(SHIFT_CURRENT)

# every check runs, and the target fails if any of them fails
OWN_CHECKS ?= check-latency check-shares check-final reset-sim shift-sim shift-current

own-checks:
	$(MAKE) -k --no-print-directory -f $(CHECKS_TOP_MAKEFILE) $(OWN_CHECKS)

# the speed grade's floorplan against release 1.0's: die, core, notch, pins and macros
FLOORPLAN_REFERENCE ?= $(ROOT)/build/vpu/final.def
FLOORPLAN_LAYOUT    ?= $(BUILD)/final.def
FLOORPLAN_MACROS    ?= fakeram*

.PHONY: compare-floorplan compare-floorplan-faults

compare-floorplan:
	python3 checks/compare_floorplan.py --reference $(FLOORPLAN_REFERENCE) --layout $(FLOORPLAN_LAYOUT) --macro-pattern '$(FLOORPLAN_MACROS)'

# the check must fail on a moved macro and on a moved pin, and pass the reference against itself
compare-floorplan-faults:
	python3 tests/checks/floorplan_faults.py $(FLOORPLAN_REFERENCE) --out $(CHECKS_BUILD)/floorplan_faults --macro-pattern '$(FLOORPLAN_MACROS)'
