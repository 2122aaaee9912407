SHELL  := /bin/bash
CONFIG := signoff/urtite_anc.toml
BUILD  := build

.PHONY: all test ci bench mutants mutants-1.1 units model cases early floorcheck signoff signoff-1.0 signoff-1.1 clean

all: place

include flow/flow.mk
include mk/checks.mk
include mk/release_1_1.mk
include mk/release_2_0.mk
include mk/handoff.mk

# function checks from the sources alone
bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/mutants

# the same on the patched copy of release 1.1
mutants-1.1: release11-src
	signoff run $(R11_CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/mutants-1.1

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

# constraints and taps on the placed database
early: $(BUILD)/flow/place.odb
	signoff run $(CONFIG) --early $(BUILD)/flow/place.odb --out $(BUILD)/signoff/early

floorcheck: $(BUILD)/flow/place.odb
	openroad -python -exit scripts/check_floorplan.py $(BUILD)/flow/place.odb

# the set that runs on every landing, with release 1.1's bench and unit benches on its patched copy,
# and release 2.0's flow through placement
ci: cases mutants units mutants-1.1 release11-units release2-early release2-floorcheck

test: ci

# Whole sign-off from a clean checkout: release 2.0's database, the sign-off command on it and the
# own checks. SIGNOFF_FLAGS=--record renews runs/signoff.csv. The own checks run beside the sign-off
# command, with the parasitics of the ECO judge that passed the final database, which is the
# command's own extraction of that same database.
SIGNOFF_FLAGS ?=

signoff: release2
	@status=0; \
	spef=$$(cat $(R2)/final.extract)/parasitics/typ_1p20V_25C.spef; \
	mkdir -p $(BUILD)/checks; \
	( $(MAKE) own-checks CHECKS_ODB=$(R2)/final.odb CHECKS_ROOT=$(R11_SRC) \
	    CHECKS_POWER="--spef $$spef" > $(BUILD)/checks/own-checks.log 2>&1; echo $$? > $(BUILD)/checks/own-checks.status ) & \
	signoff run $(R2_CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/urtite_anc_2_0 || status=1; \
	wait; \
	cat $(BUILD)/checks/own-checks.log; \
	[ "$$(cat $(BUILD)/checks/own-checks.status)" = 0 ] || status=1; \
	$(MAKE) signal-layers CHECKS_ODB=$(R2)/final.odb || status=1; \
	exit $$status

# release 1.1: release 1.0's database, the change on it, and its sign-off, as run r20 signed it
signoff-1.1: release11
	@status=0; \
	spef=$$(cat $(R11)/final.extract)/parasitics/typ_1p20V_25C.spef; \
	mkdir -p $(BUILD)/checks-1.1; \
	( $(MAKE) own-checks CHECKS_ODB=$(R11)/final.odb CHECKS_ROOT=$(R11_SRC) CHECKS_POWER="--spef $$spef" \
	    > $(BUILD)/checks-1.1/own-checks.log 2>&1; echo $$? > $(BUILD)/checks-1.1/own-checks.status ) & \
	signoff run $(R11_CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/urtite_anc_eco1 || status=1; \
	wait; \
	cat $(BUILD)/checks-1.1/own-checks.log; \
	[ "$$(cat $(BUILD)/checks-1.1/own-checks.status)" = 0 ] || status=1; \
	$(MAKE) signal-layers CHECKS_ODB=$(R11)/final.odb || status=1; \
	exit $$status

# release 1.0 on its own, as run r18 signed it
signoff-1.0: final
	@status=0; \
	signoff run $(CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/urtite_anc || status=1; \
	$(MAKE) own-checks CHECKS_POWER="--spef $(BUILD)/signoff/urtite_anc/parasitics/typ_1p20V_25C.spef" || status=1; \
	$(MAKE) signal-layers || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/flow $(BUILD)/release2 $(BUILD)/signoff $(BUILD)/handoff $(BUILD)/handoff-logs $(BUILD)/handoff-extract
