# Power by operating state, from simulation windows of the routed netlist
# Like the own checks it builds nothing: a missing layout or netlist fails.

POWER_DIR = $(BUILD)/power

.PHONY: power-states

power-states:
	SIMULATE="$(SIMULATE)" ROUTER="$(ROUTER)" THREADS=$(THREADS) sh signoff/power_states.sh $(PNR_DIR) $(POWER_DIR)
