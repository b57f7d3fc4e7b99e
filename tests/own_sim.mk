# Scan shift and four-state simulations

OWN_SIM_DIR := build/own_sim
SHIFT_DB ?= $(BUILD_DIR)/final.odb
SHIFT_REPORT ?= $(BUILD_DIR)/scan_chains.txt
FINAL_NETLIST ?= $(BUILD_DIR)/final.v

.PHONY: shift-sim four-state own-sim-bad power-up-sim

# Flush every chain of the database's netlist
# The database is not built here, so run the back end first.
shift-sim:
	@bash tests/shift_sim/run_shift_sim.sh $(SHIFT_DB) $(OWN_SIM_DIR)/shift $(SHIFT_REPORT)

# Control outputs known after reset, on the final netlist with scan_en low
# The database is not built here, so run the back end first.
four-state:
	@bash tests/four_state/run_four_state.sh $(FINAL_NETLIST) $(OWN_SIM_DIR)/four_state

# Power-up run of the bench from all ones and from random starts, in both reset orders
# The sign-off bench starts from zeros, which never shows a request flip-flop that powers up set.
POWER_UP_SEEDS ?= 8
power-up-sim:
	@bash tests/power_up/run_power_up.sh $(OWN_SIM_DIR)/power_up $(POWER_UP_SEEDS)

# Bad inputs, on the final database and netlist, and on changed copies of the RTL
# Every case must fail, with the line that its "# expect:" pattern names.
own-sim-bad:
	@mkdir -p $(OWN_SIM_DIR)/bad; \
	passed=0; \
	failed=0; \
	judge() { \
	    expect=$$(sed -n 's/^# expect: //p' "$$1"); \
	    if [ "$$2" -eq 0 ]; then \
	        echo "own-sim-bad: $$1: FAIL, the check passed a bad input"; \
	        failed=$$((failed + 1)); \
	    elif [ -n "$$expect" ] && grep -Eq -- "$$expect" "$$3"; then \
	        echo "own-sim-bad: $$1: pass, $$(grep -E -m1 -- "$$expect" "$$3" | tr -s ' ')"; \
	        passed=$$((passed + 1)); \
	    else \
	        echo "own-sim-bad: $$1: FAIL, no line matches '$$expect' (see $$3)"; \
	        failed=$$((failed + 1)); \
	    fi; \
	}; \
	for case in tests/cases/shift_bad/*.tcl tests/cases/shift_bad/*.txt; do \
	    name=shift_$$(basename $$case | tr . _); \
	    echo "== own-sim-bad: $$case on $(SHIFT_DB)"; \
	    bash tests/shift_sim/run_shift_sim.sh $(SHIFT_DB) $(OWN_SIM_DIR)/bad/$$name $(SHIFT_REPORT) $$case \
	        | tee $(OWN_SIM_DIR)/bad/$$name.log | grep --line-buffered '^shift_sim:'; \
	    judge $$case $${PIPESTATUS[0]} $(OWN_SIM_DIR)/bad/$$name.log; \
	done; \
	for case in tests/cases/four_state_bad/*.txt; do \
	    name=four_state_$$(basename $$case .txt); \
	    echo "== own-sim-bad: $$case on $(FINAL_NETLIST)"; \
	    bash tests/four_state/run_four_state.sh $(FINAL_NETLIST) $(OWN_SIM_DIR)/bad/$$name $$case \
	        | tee $(OWN_SIM_DIR)/bad/$$name.log | grep --line-buffered '^four_state'; \
	    judge $$case $${PIPESTATUS[0]} $(OWN_SIM_DIR)/bad/$$name.log; \
	done; \
	for case in tests/cases/bench_bad/*.txt; do \
	    name=bench_$$(basename $$case .txt); \
	    echo "== own-sim-bad: $$case on a copy of the RTL"; \
	    bash tests/bench_bad/run_bench_bad.sh $$case $(OWN_SIM_DIR)/bad/$$name \
	        | tee $(OWN_SIM_DIR)/bad/$$name.log | grep --line-buffered '^bench_bad\|^BENCH'; \
	    judge $$case $${PIPESTATUS[0]} $(OWN_SIM_DIR)/bad/$$name.log; \
	done; \
	echo "own-sim-bad: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]
