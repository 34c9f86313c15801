# the project's own checks, for what sign-off does not measure

include $(ROOT)/tools/reset_sim.mk
include $(ROOT)/tools/shift_sim.mk

CHECKS_BUILD        := $(ROOT)/build/checks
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

.PHONY: own-checks check-latency check-shares reset-sim reset-sim-rtl shift-sim

check-latency:
	python3 checks/check_latency $(SYNTH_DIR)/synth.v --build $(CHECKS_BUILD)/latency

check-shares:
	@failed=0; for netlist in $(SHARES_NETLISTS); do \
	  echo "$$netlist"; python3 checks/check_shares.py $$netlist || failed=1; done; exit $$failed

# The RTL's assertions hold once the reset has reached the logic, and from a
# random two-state start they fire in the first two cycles, before it has. So
# the random starts run on the netlists, which carry no assertions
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

# every check runs, and the target fails if any of them fails
own-checks:
	$(MAKE) -k --no-print-directory -f $(CHECKS_TOP_MAKEFILE) check-latency check-shares check-final reset-sim shift-sim
