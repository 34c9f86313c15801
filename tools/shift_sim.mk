# the shift testbench once more in poppy, with the kit's own flop and
# clock-gate models, from X in four states and with the cells' timing off:
# $(1) sources, $(2) cell and macro models, $(3) plusargs, $(4) log file
define run_shift_sim_four_state
	@cd $(ROOT) && \
	$(SIM_EXE) sim $(1) $(addprefix -v ,$(2)) --top shift_tb --seed 1 -nospecify $(3) > $(4) 2>&1; \
	status=$$?; grep -E '^(FIGURE|MISS|PASS|FAIL|ERROR)' $(4) | sed 's/^/four-state: /'; \
	if [ $$status -ne 0 ] || ! grep -q '^PASS shift' $(4); then \
	  echo "FAIL four-state shift run, exit $$status, see $(4)"; exit 1; fi
endef

# the same testbench with every net of the netlist dumped over the shift
# window: $(1) sources, $(2) cell and macro models, $(3) plusargs, $(4) log
# file. The flops start from random values instead of X, so that phase 1
# toggles from its first shift, and one thread runs each case
SHIFT_DUMP_OPTIONS := --top shift_tb --seed 1 -nospecify -initreg random:1 --threads 1
define run_shift_dump
	@cd $(ROOT) && \
	$(SIM_EXE) sim $(1) $(addprefix -v ,$(2)) $(SHIFT_DUMP_OPTIONS) $(3) > $(4) 2>&1; \
	status=$$?; grep -E '^(FIGURE|MISS|PASS|FAIL|ERROR)' $(4) | sed 's/^/$(notdir $(basename $(4))): /'; \
	if [ $$status -ne 0 ] || ! grep -q '^PASS shift$$' $(4); then \
	  echo "FAIL dumped shift run, exit $$status, see $(4)"; exit 1; fi
endef
