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
