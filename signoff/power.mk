# Power by operating state, from simulation windows of the routed netlist
# Like the own checks it builds nothing: a missing layout or netlist fails.

POWER_DIR = $(BUILD)/power
POWER_SCRIPT = SIMULATE="$(SIMULATE)" ROUTER="$(ROUTER)" THREADS=$(THREADS) sh signoff/power_states.sh

.PHONY: power-states

# Every state at the 160 MHz grade, and the search workload again at 140 MHz beside it; both always run.
# The release targets are judged on the 160 MHz run, and its verdicts are shown when it passes too.
power-states:
	@status=0; \
	CORE_PERIOD_NS=$(PERIOD_160) $(POWER_SCRIPT) $(PNR_DIR) $(POWER_DIR) \
	  && grep '^power target' $(POWER_DIR)/tables.log || status=1; \
	CORE_PERIOD_NS=$(PERIOD_140) $(POWER_SCRIPT) $(PNR_DIR) $(POWER_DIR)/140 search || status=1; \
	exit $$status
