FLOW_BUILD ?= build/flow
FLOW_DESIGN := urtite_anc
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
FLOW_RTL ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# synthesis
DONT_USE_CELLS := sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
ABC_PERIOD_PS := 8333
ABC_DRIVER_CELL := sg13g2_buf_4
ABC_LOAD_PF := 0.006

# physical stages
FLOW_THREADS := 8
OPENROAD := openroad -no_init -no_splash -exit -threads $(FLOW_THREADS)

STAGE_ENV = FLOW_BUILD=$(FLOW_BUILD) FLOW_DIR=flow DESIGN=$(FLOW_DESIGN) PLATFORM_DIR=$(PLATFORM_DIR) \
  SRAM_DIR=$(SRAM_DIR) RTL_FILES="$(FLOW_RTL)" DONT_USE_CELLS="$(DONT_USE_CELLS)" \
  ABC_PERIOD_PS=$(ABC_PERIOD_PS) ABC_DRIVER_CELL=$(ABC_DRIVER_CELL) ABC_LOAD_PF=$(ABC_LOAD_PF)
# Options of release 2.0's layout, which release 1.0's stages never see. They enter the stamps of
# the placement repair stage and of every stage from the clock tree on.
FLOW_OPTIONS ?=
FLOW_ENV = $(STAGE_ENV) $(FLOW_OPTIONS) FLOW_THREADS=$(FLOW_THREADS)

# With HOLD_PLAN set, the link and SPI trees are delayed to the core tree's arrival and the chains
# are stitched again once the trees exist, and timing repair starts from that database.
HOLD_PLAN ?=
REPAIR_INPUT := $(if $(HOLD_PLAN),4_1_chains.odb,4_1_tx.odb)
ECO_CONFIG ?= signoff/urtite_anc.toml

# run one tool with its log, and show the tail of the log when it fails; an ECO round passes its own folder
define flow_run
	@mkdir -p $(or $(3),$(FLOW_BUILD))/logs $(or $(3),$(FLOW_BUILD))/reports
	@echo "flow: $(1)$(if $(3), in $(3))"
	@start=$$(date +%s); \
	if $(FLOW_ENV) $(if $(3),FLOW_BUILD=$(3)) $(2) > $(or $(3),$(FLOW_BUILD))/logs/$(1).log 2>&1; then \
	  echo "flow: $(1) took $$(( $$(date +%s) - start )) s"; \
	  echo "$(1) $$(( $$(date +%s) - start ))" >> $(or $(3),$(FLOW_BUILD))/logs/times.txt; \
	else \
	  tail -n 40 $(or $(3),$(FLOW_BUILD))/logs/$(1).log; echo "flow: $(1) failed, see $(or $(3),$(FLOW_BUILD))/logs/$(1).log"; exit 1; \
	fi
endef

# A stage's stamp holds the hashes of its inputs and is rewritten only when one of them changes,
# so a stage reruns on a change of content and never on a touched file. The thread count is left
# out, since it changes no input.
define flow_stamp
$(FLOW_BUILD)/stamps/$(1).sha: flow-force | $(3)
	@mkdir -p $$(@D)
	@sha256sum $(2) $(3) > $$@.new
	@echo "$(STAGE_ENV)$(if $(4), $(4))" | sha256sum >> $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

FLOW_SDC := $(wildcard constraints/*.sdc)
FLOW_MODES := func scan bist

$(eval $(call flow_stamp,synth,$(FLOW_RTL) flow/synth.tcl,))
$(eval $(call flow_stamp,floorplan,flow/floorplan.tcl flow/common.tcl $(FLOW_SDC),$(FLOW_BUILD)/synth.v))
$(eval $(call flow_stamp,pads,flow/pad_ring.tcl flow/common.tcl,$(FLOW_BUILD)/2_1_floorplan.odb))
$(eval $(call flow_stamp,macros,flow/place_macros.py flow/common.tcl,$(FLOW_BUILD)/2_2_pads.odb))
$(eval $(call flow_stamp,grid,flow/power_grid.tcl flow/common.tcl,$(FLOW_BUILD)/2_3_macros.odb))
$(eval $(call flow_stamp,place,flow/global_place.tcl flow/common.tcl $(FLOW_SDC),$(FLOW_BUILD)/2_4_grid.odb))
$(eval $(call flow_stamp,scan,flow/stitch_scan.py flow/common.tcl,$(FLOW_BUILD)/3_1_place.odb))
$(eval $(call flow_stamp,repair,flow/repair.tcl flow/common.tcl $(FLOW_SDC),$(FLOW_BUILD)/3_2_scan.odb,$(FLOW_OPTIONS)))
$(eval $(call flow_stamp,units,flow/report_units.py,$(FLOW_BUILD)/3_3_repair.odb))
$(foreach mode,$(FLOW_MODES),$(eval $(call flow_stamp,timing_$(mode),flow/report_timing.tcl flow/common.tcl $(FLOW_SDC),$(FLOW_BUILD)/3_3_repair.odb)))
$(eval $(call flow_stamp,cts,flow/clock_tree.tcl flow/common.tcl $(FLOW_SDC),$(FLOW_BUILD)/3_3_repair.odb,$(FLOW_OPTIONS)))
$(eval $(call flow_stamp,tx,flow/transmit_branch.tcl flow/common.tcl $(FLOW_SDC),$(FLOW_BUILD)/4_1_cts.odb,$(FLOW_OPTIONS)))
$(eval $(call flow_stamp,balance,flow/balance_domains.tcl flow/common.tcl $(FLOW_SDC),$(FLOW_BUILD)/4_1_tx.odb,$(FLOW_OPTIONS)))
$(eval $(call flow_stamp,chains,flow/order_chains.tcl flow/common.tcl $(FLOW_SDC),$(FLOW_BUILD)/4_1_balance.odb,$(FLOW_OPTIONS)))
$(eval $(call flow_stamp,repair_func,flow/repair_timing.tcl flow/common.tcl $(FLOW_SDC),$(FLOW_BUILD)/$(REPAIR_INPUT),$(FLOW_OPTIONS)))
$(eval $(call flow_stamp,repair_scan,flow/repair_timing.tcl flow/common.tcl $(FLOW_SDC),$(FLOW_BUILD)/4_2_func.odb,$(FLOW_OPTIONS)))
$(eval $(call flow_stamp,repair_bist,flow/repair_timing.tcl flow/common.tcl $(FLOW_SDC),$(FLOW_BUILD)/4_3_scan.odb,$(FLOW_OPTIONS)))
$(foreach mode,$(FLOW_MODES),$(foreach corner,slow typ fast,$(eval $(call flow_stamp,clocks_$(mode)_$(corner),flow/report_clocks.tcl flow/common.tcl $(FLOW_SDC),$(FLOW_BUILD)/4_4_bist.odb,$(FLOW_OPTIONS)))))
$(foreach mode,$(FLOW_MODES),$(foreach corner,slow typ fast,$(eval $(call flow_stamp,clocks_final_$(mode)_$(corner),flow/report_clocks.tcl flow/common.tcl $(FLOW_SDC),$(FLOW_BUILD)/final.odb,$(FLOW_OPTIONS)))))
$(eval $(call flow_stamp,grt,flow/global_route.tcl flow/common.tcl $(FLOW_SDC),$(FLOW_BUILD)/4_4_bist.odb,$(FLOW_OPTIONS)))
$(eval $(call flow_stamp,route,flow/detail_route.tcl flow/common.tcl,$(FLOW_BUILD)/5_1_grt.odb,$(FLOW_OPTIONS)))
$(eval $(call flow_stamp,fill,flow/fill.tcl flow/common.tcl,$(FLOW_BUILD)/5_2_route.odb,$(FLOW_OPTIONS)))
$(eval $(call flow_stamp,gds,flow/gds.py,$(FLOW_BUILD)/final.odb,$(FLOW_OPTIONS)))

$(FLOW_BUILD)/synth.v: $(FLOW_BUILD)/stamps/synth.sha
	$(call flow_run,1_synth,yosys -c flow/synth.tcl)

$(FLOW_BUILD)/2_1_floorplan.odb: $(FLOW_BUILD)/stamps/floorplan.sha
	$(call flow_run,2_1_floorplan,$(OPENROAD) flow/floorplan.tcl)

$(FLOW_BUILD)/2_2_pads.odb: $(FLOW_BUILD)/stamps/pads.sha
	$(call flow_run,2_2_pads,$(OPENROAD) flow/pad_ring.tcl)

$(FLOW_BUILD)/2_3_macros.odb: $(FLOW_BUILD)/stamps/macros.sha
	$(call flow_run,2_3_macros,$(OPENROAD) -python flow/place_macros.py)

$(FLOW_BUILD)/2_4_grid.odb: $(FLOW_BUILD)/stamps/grid.sha
	$(call flow_run,2_4_grid,$(OPENROAD) flow/power_grid.tcl)

$(FLOW_BUILD)/3_1_place.odb: $(FLOW_BUILD)/stamps/place.sha
	$(call flow_run,3_1_place,$(OPENROAD) flow/global_place.tcl)

$(FLOW_BUILD)/3_2_scan.odb: $(FLOW_BUILD)/stamps/scan.sha
	$(call flow_run,3_2_scan,$(OPENROAD) -python flow/stitch_scan.py)

$(FLOW_BUILD)/3_3_repair.odb: $(FLOW_BUILD)/stamps/repair.sha
	$(call flow_run,3_3_repair,$(OPENROAD) flow/repair.tcl)

$(FLOW_BUILD)/reports/units.txt: $(FLOW_BUILD)/stamps/units.sha
	$(call flow_run,3_4_units,$(OPENROAD) -python flow/report_units.py)

# A mode's report fails on a constraint that matches nothing and on an unconstrained endpoint.
$(FLOW_BUILD)/reports/3_timing_%.rpt: $(FLOW_BUILD)/stamps/timing_%.sha
	$(call flow_run,3_4_timing_$*,env MODE=$* $(OPENROAD) flow/report_timing.tcl)
	@if grep -E "^\[WARNING STA-" $(FLOW_BUILD)/logs/3_4_timing_$*.log; then \
	  rm -f $@; echo "flow: constraints of mode $* do not hold, see $(FLOW_BUILD)/logs/3_4_timing_$*.log"; exit 1; fi

# clock trees and the transmit branch, then timing repair in one session for each mode
$(FLOW_BUILD)/4_1_cts.odb: $(FLOW_BUILD)/stamps/cts.sha
	$(call flow_run,4_1_cts,$(OPENROAD) flow/clock_tree.tcl)

$(FLOW_BUILD)/4_1_tx.odb: $(FLOW_BUILD)/stamps/tx.sha
	$(call flow_run,4_1_tx,$(OPENROAD) flow/transmit_branch.tcl)

$(FLOW_BUILD)/4_1_balance.odb: $(FLOW_BUILD)/stamps/balance.sha
	$(call flow_run,4_1_balance,$(OPENROAD) flow/balance_domains.tcl)

$(FLOW_BUILD)/4_1_chains.odb: $(FLOW_BUILD)/stamps/chains.sha
	$(call flow_run,4_1_chains,$(OPENROAD) flow/order_chains.tcl)

$(FLOW_BUILD)/4_2_func.odb: $(FLOW_BUILD)/stamps/repair_func.sha
	$(call flow_run,4_2_func,env MODE=func STAGE_IN=$(REPAIR_INPUT) STAGE_OUT=4_2_func.odb $(OPENROAD) flow/repair_timing.tcl)

$(FLOW_BUILD)/4_3_scan.odb: $(FLOW_BUILD)/stamps/repair_scan.sha
	$(call flow_run,4_3_scan,env MODE=scan STAGE_IN=4_2_func.odb STAGE_OUT=4_3_scan.odb $(OPENROAD) flow/repair_timing.tcl)

$(FLOW_BUILD)/4_4_bist.odb: $(FLOW_BUILD)/stamps/repair_bist.sha
	$(call flow_run,4_4_bist,env MODE=bist STAGE_IN=4_3_scan.odb STAGE_OUT=4_4_bist.odb $(OPENROAD) flow/repair_timing.tcl)

# insertion delay and skew of each tree, and the transmit pins, one mode and corner a session
CLOCK_REPORTS = $(foreach mode,$(FLOW_MODES),$(foreach corner,slow typ fast,$(FLOW_BUILD)/reports/clocks_$(1)_$(mode)_$(corner).txt))

$(FLOW_BUILD)/reports/clocks_4_4_bist_%.txt: $(FLOW_BUILD)/stamps/clocks_%.sha
	$(call flow_run,4_5_clocks_$*,env MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) STAGE=4_4_bist $(OPENROAD) flow/report_clocks.tcl)

$(FLOW_BUILD)/reports/clocks_final_%.txt: $(FLOW_BUILD)/stamps/clocks_final_%.sha
	$(call flow_run,6_clocks_$*,env MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) STAGE=final $(OPENROAD) flow/report_clocks.tcl)

# global route with SRAM and antenna diodes, detailed route and fill
$(FLOW_BUILD)/5_1_grt.odb: $(FLOW_BUILD)/stamps/grt.sha
	$(call flow_run,5_1_grt,$(OPENROAD) flow/global_route.tcl)

$(FLOW_BUILD)/5_2_route.odb: $(FLOW_BUILD)/stamps/route.sha
	$(call flow_run,5_2_route,env STAGE_IN=5_1_grt.odb STAGE_OUT=5_2_route.odb $(OPENROAD) flow/detail_route.tcl)

$(FLOW_BUILD)/5_3_fill.odb: $(FLOW_BUILD)/stamps/fill.sha
	$(call flow_run,5_3_fill,env STAGE_IN=5_2_route.odb STAGE_OUT=5_3_fill.odb $(OPENROAD) flow/fill.tcl)

# ECO rounds
# A round extracts and times its input with sign-off itself ('signoff run --only
# parasitics,slack,electrical,clocks'), repairs against that extraction, routes the touched nets
# again and fills the rows, and its output is the next round's input. Round N works in eco_N, and
# eco_N/misses.txt holds the misses of its input.
ECO_ROUNDS ?= 3
ECO_JUDGED := 1 2 3 4
ECO_REPAIRED := 1 2 3
eco_dir = $(FLOW_BUILD)/eco_$(1)
eco_input = $(if $(filter 1,$(1)),5_3_fill.odb,eco_$(word $(1),0 1 2 3)/6_8_eco_fill.odb)

define eco_stamps
$(call flow_stamp,eco_$(1)/judge,$(ECO_CONFIG) flow/eco_misses.py flow/eco_port_skew.py,$(FLOW_BUILD)/$(call eco_input,$(1)),$(FLOW_OPTIONS))
endef

eco_spefs = $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(call eco_dir,$(1))/extract/parasitics/$(corner).spef)

define eco_round_stamps
$(call flow_stamp,eco_$(1)/clock,flow/eco.tcl flow/clock_slew.tcl flow/common.tcl $(FLOW_SDC) $(FLOW_BUILD)/$(call eco_input,$(1)) $(call eco_spefs,$(1)) $(call eco_dir,$(1))/late_clock_pins.txt,$(call eco_dir,$(1))/misses.txt,$(FLOW_OPTIONS))
$(call flow_stamp,eco_$(1)/func,flow/eco.tcl flow/common.tcl $(FLOW_SDC) $(call eco_spefs,$(1)),$(call eco_dir,$(1))/6_1_eco_clock.odb,$(FLOW_OPTIONS))
$(call flow_stamp,eco_$(1)/scan,flow/eco.tcl flow/common.tcl $(FLOW_SDC) $(call eco_spefs,$(1)),$(call eco_dir,$(1))/6_2_eco_func.odb,$(FLOW_OPTIONS))
$(call flow_stamp,eco_$(1)/bist,flow/eco.tcl flow/common.tcl $(FLOW_SDC) $(call eco_spefs,$(1)),$(call eco_dir,$(1))/6_3_eco_scan.odb,$(FLOW_OPTIONS))
$(call flow_stamp,eco_$(1)/grt,flow/eco.tcl flow/common.tcl,$(call eco_dir,$(1))/6_4_eco_bist.odb,$(FLOW_OPTIONS))
$(call flow_stamp,eco_$(1)/route,flow/detail_route.tcl flow/common.tcl,$(call eco_dir,$(1))/6_6_eco_grt.odb,$(FLOW_OPTIONS))
$(call flow_stamp,eco_$(1)/fill,flow/fill.tcl flow/common.tcl,$(call eco_dir,$(1))/6_7_eco_route.odb,$(FLOW_OPTIONS))
endef

$(foreach round,$(ECO_JUDGED),$(eval $(call eco_stamps,$(round))))
$(foreach round,$(ECO_REPAIRED),$(eval $(call eco_round_stamps,$(round))))

# Sign-off exits with 1 when a check fails, which here only means that the round has misses.
# Any other failure stops the chain, and so does a report that flow/eco_misses.py cannot read.
define eco_judge
$(call eco_dir,$(1))/misses.txt: $(FLOW_BUILD)/stamps/eco_$(1)/judge.sha
	@mkdir -p $$(@D)/logs
	sed -e 's|^synth = .*|synth = "$(FLOW_BUILD)/synth.v"|' -e 's|^odb = .*|odb = "$(FLOW_BUILD)/$(call eco_input,$(1))"|' \
	  -e 's|^gds = .*|gds = "$(FLOW_BUILD)/final.gds"|' $(ECO_CONFIG) > $$(@D)/extract.toml
	@echo "flow: 6_0_judge of $(call eco_input,$(1)) in $$(@D)"
	@start=$$$$(date +%s); \
	signoff run $$(@D)/extract.toml --only parasitics,slack,electrical,clocks --out $$(@D)/extract > $$(@D)/logs/6_0_judge.log 2>&1; \
	status=$$$$?; \
	echo "flow: 6_0_judge took $$$$(( $$$$(date +%s) - start )) s, sign-off exit $$$$status"; \
	if [ $$$$status -gt 1 ]; then tail -n 40 $$(@D)/logs/6_0_judge.log; exit 1; fi
	python3 -B flow/eco_misses.py $$(@D)/extract/report.json > $$@.new
	python3 -B flow/eco_port_skew.py $$(@D)/extract/report.json 0.1 64 > $$(@D)/late_clock_pins.txt
	$(if $(ECO_SETUP_MARGIN),python3 -B flow/eco_margin.py $$(@D)/extract/report.json $(ECO_SETUP_MARGIN) > $$(@D)/margin.txt)
	@mv $$@.new $$@
endef

ECO_STEP_RUN = env ECO_PARASITICS=$(call eco_dir,$(1))/extract/parasitics ECO_LATE_PINS=$(call eco_dir,$(1))/late_clock_pins.txt \
  ECO_STEP=$(2) $(OPENROAD) flow/eco.tcl

# timing ECO on the routed chip: clock-pin slew first, then one session for each mode,
# then the touched nets are routed again and the rows filled
define eco_round
$(call eco_dir,$(1))/6_1_eco_clock.odb: $(FLOW_BUILD)/stamps/eco_$(1)/clock.sha
	$$(call flow_run,6_1_eco_clock,STAGE_IN=../$(call eco_input,$(1)) STAGE_OUT=6_1_eco_clock.odb $$(call ECO_STEP_RUN,$(1),clock),$(call eco_dir,$(1)))

$(call eco_dir,$(1))/6_2_eco_func.odb: $(FLOW_BUILD)/stamps/eco_$(1)/func.sha
	$$(call flow_run,6_2_eco_func,STAGE_IN=6_1_eco_clock.odb STAGE_OUT=6_2_eco_func.odb $$(call ECO_STEP_RUN,$(1),func),$(call eco_dir,$(1)))

$(call eco_dir,$(1))/6_3_eco_scan.odb: $(FLOW_BUILD)/stamps/eco_$(1)/scan.sha
	$$(call flow_run,6_3_eco_scan,STAGE_IN=6_2_eco_func.odb STAGE_OUT=6_3_eco_scan.odb $$(call ECO_STEP_RUN,$(1),scan),$(call eco_dir,$(1)))

$(call eco_dir,$(1))/6_4_eco_bist.odb: $(FLOW_BUILD)/stamps/eco_$(1)/bist.sha
	$$(call flow_run,6_4_eco_bist,STAGE_IN=6_3_eco_scan.odb STAGE_OUT=6_4_eco_bist.odb $$(call ECO_STEP_RUN,$(1),bist),$(call eco_dir,$(1)))

$(call eco_dir,$(1))/6_6_eco_grt.odb: $(FLOW_BUILD)/stamps/eco_$(1)/grt.sha
	$$(call flow_run,6_6_eco_grt,STAGE_IN=6_4_eco_bist.odb STAGE_OUT=6_6_eco_grt.odb $$(call ECO_STEP_RUN,$(1),route),$(call eco_dir,$(1)))

$(call eco_dir,$(1))/6_7_eco_route.odb: $(FLOW_BUILD)/stamps/eco_$(1)/route.sha
	$$(call flow_run,6_7_eco_route,env STAGE_IN=6_6_eco_grt.odb STAGE_OUT=6_7_eco_route.odb $$(OPENROAD) flow/detail_route.tcl,$(call eco_dir,$(1)))

$(call eco_dir,$(1))/6_8_eco_fill.odb: $(FLOW_BUILD)/stamps/eco_$(1)/fill.sha
	$$(call flow_run,6_8_eco_fill,env STAGE_IN=6_7_eco_route.odb STAGE_OUT=6_8_eco_fill.odb $$(OPENROAD) flow/fill.tcl,$(call eco_dir,$(1)))
endef

$(foreach round,$(ECO_JUDGED),$(eval $(call eco_judge,$(round))))
$(foreach round,$(ECO_REPAIRED),$(eval $(call eco_round,$(round))))

# The rounds run one at a time in sub-makes, since each depends on the misses of the one before.
# The filled database is made first, so that a parallel make never builds it twice. The first
# database without misses becomes final.odb. The stage fails after ECO_ROUNDS rounds, or as soon as
# a round leaves as many misses as it found.
# With ECO_SETUP_MARGIN set (release 2.0), one more round is spent on a setup margin under it once
# the misses are gone, and the filled database without misses that has the largest worst setup
# slack becomes final.odb, as for release 1.1's change. final.extract then names the judge's folder.
# A round that leaves as many misses as it found stops the rounds only when one of the items it was
# given still fails: a round that mended all of them and left new misses of other items (hold on
# paths next to the nets it routed again) gets the next round, up to ECO_ROUNDS.
# When the rounds stop with misses left, the database with the fewest becomes final.odb, so that
# the sign-off command judges the whole chip and reports them.
ifeq ($(ECO_SETUP_MARGIN),)
$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/5_3_fill.odb flow-force
	@case "$(ECO_ROUNDS)" in 0|1|2|3) ;; *) echo "eco: ECO_ROUNDS is $(ECO_ROUNDS), rules exist for 0 to 3"; exit 1;; esac
	@found=""; \
	for round in $$(seq 1 $$(( $(ECO_ROUNDS) + 1 ))); do \
	  $(MAKE) --no-print-directory $(FLOW_BUILD)/eco_$$round/misses.txt || exit 1; \
	  misses=$$(awk '$$1 == "misses" { print $$2 }' $(FLOW_BUILD)/eco_$$round/misses.txt); \
	  case "$$misses" in ''|*[!0-9]*) echo "eco: no count of misses in $(FLOW_BUILD)/eco_$$round/misses.txt"; exit 1;; esac; \
	  input=$$([ $$round = 1 ] && echo 5_3_fill || echo eco_$$(( round - 1 ))/6_8_eco_fill); \
	  echo "eco: $$input has $$misses misses"; \
	  if [ $$misses = 0 ]; then \
	    for kind in odb def v; do \
	      cmp -s $(FLOW_BUILD)/$$input.$$kind $(FLOW_BUILD)/final.$$kind || cp $(FLOW_BUILD)/$$input.$$kind $(FLOW_BUILD)/final.$$kind || exit 1; \
	    done; \
	    echo "eco: final.odb is $$input after $$(( round - 1 )) rounds"; \
	    exit 0; \
	  fi; \
	  grep "^fail" $(FLOW_BUILD)/eco_$$round/misses.txt; \
	  if [ -n "$$found" ] && [ $$misses -ge $$found ]; then \
	    echo "eco: round $$(( round - 1 )) left $$misses misses of $$found, so another round will not converge"; \
	    rm -f $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.v; exit 1; \
	  fi; \
	  if [ $$round -gt $(ECO_ROUNDS) ]; then \
	    echo "eco: $$misses misses left after $(ECO_ROUNDS) rounds"; \
	    rm -f $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.v; exit 1; \
	  fi; \
	  found=$$misses; \
	  $(MAKE) --no-print-directory $(FLOW_BUILD)/eco_$$round/6_8_eco_fill.odb || exit 1; \
	done

else
$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/5_3_fill.odb flow-force
	@case "$(ECO_ROUNDS)" in 0|1|2|3) ;; *) echo "eco: ECO_ROUNDS is $(ECO_ROUNDS), rules exist for 0 to 3"; exit 1;; esac
	@found=""; margin_round=0; best=""; best_slack=""; best_round=""; fewest=""; fewest_input=""; fewest_round=""; \
	for round in $$(seq 1 $$(( $(ECO_ROUNDS) + 1 ))); do \
	  $(MAKE) --no-print-directory $(FLOW_BUILD)/eco_$$round/misses.txt || exit 1; \
	  misses=$$(awk '$$1 == "misses" { print $$2 }' $(FLOW_BUILD)/eco_$$round/misses.txt); \
	  short=$$(awk '$$1 == "short" && NF == 2 { print $$2 }' $(FLOW_BUILD)/eco_$$round/margin.txt); \
	  slack=$$(awk '$$1 == "setup_slack_ns" { print $$2 }' $(FLOW_BUILD)/eco_$$round/margin.txt); \
	  case "$$misses$$short" in ''|*[!0-9]*) echo "eco: no count of misses or margin in $(FLOW_BUILD)/eco_$$round"; exit 1;; esac; \
	  python3 -c "float('$$slack')" || { echo "eco: no setup slack in $(FLOW_BUILD)/eco_$$round/margin.txt"; exit 1; }; \
	  input=$$([ $$round = 1 ] && echo 5_3_fill || echo eco_$$(( round - 1 ))/6_8_eco_fill); \
	  echo "eco: $$input has $$misses misses, $$short setup items under $(ECO_SETUP_MARGIN) ns, worst setup slack $$slack ns"; \
	  if [ -z "$$fewest" ] || [ $$misses -lt $$fewest ]; then \
	    fewest=$$misses; fewest_input=$$input; fewest_round=$$round; \
	  fi; \
	  if [ $$misses = 0 ] && { [ -z "$$best" ] || python3 -c "import sys; sys.exit(not $$slack > $$best_slack)"; }; then \
	    best=$$input; best_slack=$$slack; best_round=$$round; \
	  fi; \
	  if [ $$misses = 0 ] && { [ $$short = 0 ] || [ $$margin_round = 1 ] || [ $$round -gt $(ECO_ROUNDS) ]; }; then \
	    for kind in odb def v; do \
	      cmp -s $(FLOW_BUILD)/$$best.$$kind $(FLOW_BUILD)/final.$$kind || cp $(FLOW_BUILD)/$$best.$$kind $(FLOW_BUILD)/final.$$kind || exit 1; \
	    done; \
	    echo "$(FLOW_BUILD)/eco_$$best_round/extract" > $(FLOW_BUILD)/final.extract; \
	    echo "eco: final.odb is $$best, worst setup slack $$best_slack ns"; \
	    exit 0; \
	  fi; \
	  if [ $$misses = 0 ]; then \
	    margin_round=1; \
	    echo "eco: a round for the setup margin"; \
	  else \
	    grep "^fail" $(FLOW_BUILD)/eco_$$round/misses.txt; \
	    if [ -n "$$found" ] && [ $$misses -ge $$found ]; then \
	      kept=$$(awk '$$1 == "fail" { print $$2, $$3 }' $(FLOW_BUILD)/eco_$$(( round - 1 ))/misses.txt | sort -u | \
	        comm -12 - <(awk '$$1 == "fail" { print $$2, $$3 }' $(FLOW_BUILD)/eco_$$round/misses.txt | sort -u) | wc -l); \
	      if [ $$kept -gt 0 ]; then \
	        echo "eco: round $$(( round - 1 )) left $$misses misses of $$found, $$kept of its items still failing, so another round will not converge"; \
	        last=1; \
	      else \
	        echo "eco: round $$(( round - 1 )) mended every item it was given and left $$misses new misses"; \
	      fi; \
	    fi; \
	    if [ $$round -gt $(ECO_ROUNDS) ]; then \
	      echo "eco: $$misses misses left after $(ECO_ROUNDS) rounds"; \
	      last=1; \
	    fi; \
	    if [ "$${last:-0}" = 1 ]; then \
	      for kind in odb def v; do \
	        cp $(FLOW_BUILD)/$$fewest_input.$$kind $(FLOW_BUILD)/final.$$kind || exit 1; \
	      done; \
	      echo "$(FLOW_BUILD)/eco_$$fewest_round/extract" > $(FLOW_BUILD)/final.extract; \
	      echo "eco: final.odb is $$fewest_input with the fewest misses ($$fewest), left for the sign-off command to judge"; \
	      exit 0; \
	    fi; \
	    found=$$misses; \
	  fi; \
	  $(MAKE) --no-print-directory $(FLOW_BUILD)/eco_$$round/6_8_eco_fill.odb || exit 1; \
	done

endif

# layout with cells, SRAMs, pads, seal ring and fill
$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/stamps/gds.sha
	$(call flow_run,6_gds,env LAYOUT_DEF=$(FLOW_BUILD)/final.def LAYOUT_GDS=$(FLOW_BUILD)/final.gds \
	  PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz -r flow/gds.py)

# a picture of the placed design
$(FLOW_BUILD)/place.png: $(FLOW_BUILD)/place.odb flow/layout_image.py
	@echo "read_db $(FLOW_BUILD)/place.odb; write_def $(FLOW_BUILD)/place.def" > $(FLOW_BUILD)/write_def.tcl
	$(call flow_run,3_5_def,$(OPENROAD) $(FLOW_BUILD)/write_def.tcl)
	$(call flow_run,3_5_image,env LAYOUT_DEF=$(FLOW_BUILD)/place.def LAYOUT_PNG=$(FLOW_BUILD)/place.png klayout -zz -r flow/layout_image.py)

# pictures of the routed chip: cells by unit, SRAMs and routing without fill, and the link_clk tree
$(FLOW_BUILD)/final.png: $(FLOW_BUILD)/final.odb flow/unit_boxes.py flow/unit_image.py
	$(call flow_run,6_boxes,env LAYOUT_ODB=$(FLOW_BUILD)/final.odb LAYOUT_BOXES=$(FLOW_BUILD)/final.boxes \
	  LAYOUT_CLOCK_PAD=u_pad_ring.u_pad_link_clk openroad -python -exit flow/unit_boxes.py)
	$(call flow_run,6_image,env LAYOUT_BOXES=$(FLOW_BUILD)/final.boxes LAYOUT_PNG=$(FLOW_BUILD)/final.png klayout -zz -r flow/unit_image.py)
	$(call flow_run,6_clock_image,env LAYOUT_MODE=clock LAYOUT_BOXES=$(FLOW_BUILD)/final.boxes \
	  LAYOUT_PNG=$(FLOW_BUILD)/final_link_clk.png klayout -zz -r flow/unit_image.py)

.PHONY: flow-force synth floorplan pads macros grid gplace scan repair timing place layout-image \
  cts clocks grt route fill eco gds final final-image
flow-force:

synth: $(FLOW_BUILD)/synth.v
floorplan: $(FLOW_BUILD)/2_1_floorplan.odb
pads: $(FLOW_BUILD)/2_2_pads.odb
macros: $(FLOW_BUILD)/2_3_macros.odb
grid: $(FLOW_BUILD)/2_4_grid.odb
gplace: $(FLOW_BUILD)/3_1_place.odb
scan: $(FLOW_BUILD)/3_2_scan.odb
repair: $(FLOW_BUILD)/3_3_repair.odb
timing: $(foreach mode,$(FLOW_MODES),$(FLOW_BUILD)/reports/3_timing_$(mode).rpt)
place: $(FLOW_BUILD)/place.odb
layout-image: $(FLOW_BUILD)/place.png
cts: $(FLOW_BUILD)/4_4_bist.odb
clocks: $(call CLOCK_REPORTS,4_4_bist)
grt: $(FLOW_BUILD)/5_1_grt.odb
route: $(FLOW_BUILD)/5_2_route.odb
fill: $(FLOW_BUILD)/5_3_fill.odb
eco: $(FLOW_BUILD)/final.odb
gds: $(FLOW_BUILD)/final.gds
final-image: $(FLOW_BUILD)/final.png
final: place clocks $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.gds $(call CLOCK_REPORTS,final)

# the placed database for the checks, once every mode's constraints hold on it
$(FLOW_BUILD)/place.odb: $(FLOW_BUILD)/3_3_repair.odb $(FLOW_BUILD)/reports/units.txt $(foreach mode,$(FLOW_MODES),$(FLOW_BUILD)/reports/3_timing_$(mode).rpt)
	cp $< $@
