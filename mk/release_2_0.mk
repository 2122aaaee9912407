# Release 2.0 through the whole flow, with the pads and grid of release 1.1, the transmit SRAMs
# 60 um in from the east edge, and its own hold plan in the clock tree stage, the scan order and
# timing repair. Its stages run in a make of their own on its build folder.
R2 := $(BUILD)/release2
R2_CONFIG := signoff/urtite_anc_2_0.toml
R2_OPTIONS := HOLD_MARGIN=0.0 HOLD_PASSES=3 EARLY_HOIST=1 AO_GATE_DELAY=1 FREE_CLUSTER=1
R2_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(R2) FLOW_OPTIONS="$(R2_OPTIONS)" \
  HOLD_PLAN=1 ECO_CONFIG=$(R2_CONFIG) ECO_SETUP_MARGIN=0.05

.PHONY: release2-place release2-cts release2-grt release2 release2-early release2-floorcheck release2-image

release2-place:
	$(R2_MAKE) place

release2-cts:
	$(R2_MAKE) cts clocks

release2-grt:
	$(R2_MAKE) grt

release2:
	$(R2_MAKE) final

release2-image:
	$(R2_MAKE) final-image

release2-early: release2-place
	signoff run $(R2_CONFIG) --early $(R2)/place.odb --out $(BUILD)/signoff/early-2.0

release2-floorcheck: release2-place
	openroad -python -exit scripts/check_floorplan.py $(R2)/place.odb

# delay and hold cells of the final chip by stage, mode and clock branches, at the fast corner of
# the sign-off extraction of its final database
CENSUS_STAGES = 3_3_repair 4_1_cts 4_1_tx 4_1_balance 4_1_chains 4_2_func 4_3_scan 4_4_bist 5_1_grt \
  $(foreach round,1 2 3,$(foreach stage,6_1_eco_clock 6_2_eco_func 6_3_eco_scan 6_4_eco_bist 6_8_eco_fill,eco_$(round)/$(stage)))

.PHONY: hold-census
hold-census: release2
	$(call flow_run,8_hold_census,openroad -python -exit flow/hold_census.py $(R2)/reports/hold_census.txt $(R2)/final.odb \
	  $$(for stage in $(CENSUS_STAGES); do [ -f $(R2)/$$stage.odb ] && echo $$stage=$(R2)/$$stage.odb; done) \
	  --spef-dir $$(cat $(R2)/final.extract)/parasitics,$(R2))
