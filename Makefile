SHELL  := /bin/bash
CONFIG := signoff/urtite_anc_2_0.toml
BUILD  := build

.PHONY: all test ci bench mutants units model cases signoff clean

all: release2

include flow/flow.mk
include mk/checks.mk
include mk/release_2_0.mk
include mk/handoff.mk

# function checks from the sources alone
bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/mutants

# unit benches, each against its own reference
units:
	bash tests/unit/run.sh

# model checking, outside CI
model:
	bash model/murphi/run.sh

# committed cases equal what the generator writes now
cases:
	rm -rf $(BUILD)/cases
	python3 model/make_cases.py --out $(BUILD)/cases > /dev/null
	diff -r $(BUILD)/cases tests/cases

# the set that runs on every landing, with the flow through placement
ci: cases mutants units release2-early release2-floorcheck

test: ci

# Whole sign-off from a clean checkout: the final database, the sign-off command on it and the
# own checks. SIGNOFF_FLAGS=--record renews runs/signoff.csv. The own checks run beside the sign-off
# command, with the parasitics of the ECO judge that passed the final database, which is the
# command's own extraction of that same database.
SIGNOFF_FLAGS ?=

signoff: release2
	@status=0; \
	spef=$$(cat $(R2)/final.extract)/parasitics/typ_1p20V_25C.spef; \
	mkdir -p $(BUILD)/checks; \
	( $(MAKE) own-checks CHECKS_ODB=$(R2)/final.odb \
	    CHECKS_POWER="--spef $$spef" > $(BUILD)/checks/own-checks.log 2>&1; echo $$? > $(BUILD)/checks/own-checks.status ) & \
	signoff run $(R2_CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/urtite_anc_2_0 || status=1; \
	wait; \
	cat $(BUILD)/checks/own-checks.log; \
	[ "$$(cat $(BUILD)/checks/own-checks.status)" = 0 ] || status=1; \
	$(MAKE) signal-layers CHECKS_ODB=$(R2)/final.odb || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/release2 $(BUILD)/signoff $(BUILD)/handoff $(BUILD)/handoff-logs $(BUILD)/handoff-extract
