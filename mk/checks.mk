# the project's own checks on the final netlist, beside the sign-off command
CHECKS_ODB ?= $(BUILD)/release2/final.odb
CHECKS_NETLIST ?= $(BUILD)/release2/final.v
CHECKS_POWER ?=
CHECKS_ROOT ?= .

.PHONY: own-checks scan-shift scan-capture memory-bist reset-check power-check gating-check signal-layers

own-checks:
	CHECKS_ROOT=$(CHECKS_ROOT) bash scripts/own_checks.sh $(CHECKS_ODB) $(CHECKS_POWER)

scan-shift:
	python3 -B scripts/scan_shift.py $(CHECKS_ODB)

scan-capture:
	python3 -B scripts/scan_capture.py $(CHECKS_NETLIST) $(CHECKS_ODB)

memory-bist:
	python3 -B scripts/memory_bist.py $(CHECKS_NETLIST)

reset-check:
	python3 -B scripts/reset_check.py --root $(CHECKS_ROOT)

power-check:
	python3 -B scripts/power_ratios.py $(CHECKS_ODB) $(CHECKS_POWER)

gating-check:
	openroad -python -exit scripts/gated_flops.py $(CHECKS_ODB)

# routed signal wires stay on Metal1 to Metal5; bond-pad pins are left to the pad cells
signal-layers:
	openroad -python -exit scripts/check_signal_layers.py $(CHECKS_ODB)
