# reset simulation with poppy: the RTL and each netlist from X in four states,
# then from a random two-state start for each seed
RESET_SIM_SEEDS ?= 1 2 3
RESET_SIM_DUT   ?= vpu

# $(1) sources, $(2) cell and macro models, $(3) testbench top, $(4) log folder.
# A run passes only with exit 0 and the testbench's PASS line
define run_reset_sim
	mkdir -p $(4)
	@cd $(ROOT) && failed=0; \
	$(SIM_EXE) sim $(1) $(addprefix -v ,$(2)) --top $(3) --seed 1 > $(4)/four_state.log 2>&1; \
	status=$$?; grep -E '^(FIGURE|MISS|PASS|FAIL|ERROR)' $(4)/four_state.log | sed 's/^/four-state: /'; \
	if [ $$status -ne 0 ] || ! grep -q '^PASS reset' $(4)/four_state.log; then \
	  echo "FAIL four-state reset run, exit $$status, see $(4)/four_state.log"; failed=1; fi; \
	for seed in $(RESET_SIM_SEEDS); do \
	  $(SIM_EXE) sim $(1) $(addprefix -v ,$(2)) --top $(3) --seed $$seed \
	    --two-state=random:$$seed --two-state-module $(RESET_SIM_DUT) > $(4)/random_$$seed.log 2>&1; \
	  status=$$?; grep -E '^(MISS|PASS|FAIL|ERROR)' $(4)/random_$$seed.log | sed "s/^/random start $$seed: /"; \
	  if [ $$status -ne 0 ] || ! grep -q '^PASS reset' $(4)/random_$$seed.log; then \
	    echo "FAIL reset run from random start $$seed, exit $$status, see $(4)/random_$$seed.log"; failed=1; fi; \
	done; \
	exit $$failed
endef

# a gate-level netlist with the cells' timing off, from X in four states and
# from random two-state starts: $(1) sources, $(2) cell and macro models,
# $(3) testbench top, $(4) log file
define run_reset_sim_netlist
	mkdir -p $(dir $(4))
	@cd $(ROOT) && failed=0; \
	$(SIM_EXE) sim $(1) $(addprefix -v ,$(2)) --top $(3) --seed 1 -nospecify > $(4) 2>&1; \
	status=$$?; grep -E '^(FIGURE|PASS|FAIL|ERROR)' $(4) | sed 's/^/$(notdir $(basename $(4))): /'; \
	grep -E '^MISS' $(4) | tail -1 | sed 's/^/$(notdir $(basename $(4))) last: /'; \
	if [ $$status -ne 0 ] || ! grep -q '^PASS reset' $(4); then \
	  echo "FAIL four-state reset run of a netlist, exit $$status, see $(4)"; failed=1; fi; \
	for seed in $(RESET_SIM_SEEDS); do \
	  $(SIM_EXE) sim $(1) $(addprefix -v ,$(2)) --top $(3) --seed $$seed -nospecify \
	    --two-state=random:$$seed --two-state-module $(RESET_SIM_DUT) > $(basename $(4))_random_$$seed.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|ERROR)' $(basename $(4))_random_$$seed.log | sed "s/^/$(notdir $(basename $(4))) random start $$seed: /"; \
	  if [ $$status -ne 0 ] || ! grep -q '^PASS reset' $(basename $(4))_random_$$seed.log; then \
	    echo "FAIL reset run of a netlist from random start $$seed, exit $$status"; failed=1; fi; \
	done; \
	exit $$failed
endef
