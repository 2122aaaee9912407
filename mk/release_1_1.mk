# Release 1.1: the merger's sleep during the skew wait, as a change on the routed chip of release 1.0.
# The patches in eco/ apply to a copy of the sources, the copy is synthesised, and the cones that
# differ are built into release 1.0's final database, which is then routed, filled and repaired
# by the release's own ECO rounds against this release's sign-off configuration.
R11 := $(FLOW_BUILD)/release11
R11_SRC := $(R11)/src
R11_CONFIG := signoff/urtite_anc_eco1.toml
R11_PATCHES := $(sort $(wildcard eco/*.patch))
R11_SOURCES := $(shell find rtl tb tests -type f | sort) design.json
R11_SETUP_MARGIN := 0.05
R11_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib

$(eval $(call flow_stamp,release11/src,$(R11_PATCHES) $(R11_SOURCES) flow/release_design.py,))
$(eval $(call flow_stamp,release11/synth,flow/synth.tcl,$(R11)/design.json $(FLOW_BUILD)/stamps/release11/src.sha))
# The release's final database is built first. R11_BASE= leaves that to the caller, for work on a
# copy of a release database whose own stages are not in the build folder.
R11_BASE ?= $(FLOW_BUILD)/final.odb
$(eval $(call flow_stamp,release11/cones,flow/eco_cones.py scripts/netlist.py scripts/liberty.py $(FLOW_BUILD)/synth.v $(FLOW_BUILD)/final.v,$(R11)/synth.v $(R11_BASE)))
$(eval $(call flow_stamp,release11/change,flow/eco_apply.tcl flow/common.tcl $(FLOW_BUILD)/final.odb,$(R11)/edits.tcl))
$(eval $(call flow_stamp,release11/grt,flow/eco.tcl flow/common.tcl,$(R11)/7_1_change.odb))
$(eval $(call flow_stamp,release11/route,flow/detail_route.tcl flow/common.tcl,$(R11)/7_2_grt.odb))
$(eval $(call flow_stamp,release11/fill,flow/fill.tcl flow/common.tcl,$(R11)/7_3_route.odb))
$(eval $(call flow_stamp,release11/gds,flow/gds.py,$(R11)/final.odb))

# the patched copy, with release 1.0's merger beside it for the unit bench that compares the two
$(R11)/design.json: $(FLOW_BUILD)/stamps/release11/src.sha
	rm -rf $(R11_SRC)
	mkdir -p $(R11_SRC)/rtl.release
	cp -r rtl tb tests design.json $(R11_SRC)/
	cp rtl/merger.sv $(R11_SRC)/rtl.release/merger.sv
	for patch in $(R11_PATCHES); do patch -s -p1 -d $(R11_SRC) < $$patch || exit 1; done
	python3 flow/release_design.py $(R11_SRC) > $@.new
	mv $@.new $@

$(R11)/synth.v: $(FLOW_BUILD)/stamps/release11/synth.sha
	$(call flow_run,7_0_synth,env RTL_FILES="$$(python3 -c "import json; print(' '.join(json.load(open('$(R11)/design.json'))['files']))")" \
	  yosys -c flow/synth.tcl,$(R11))

# the endpoints whose logic changed, and their cones as edits of the database
$(R11)/edits.tcl: $(FLOW_BUILD)/stamps/release11/cones.sha
	@mkdir -p $(R11)/reports
	python3 -B flow/eco_cones.py $(FLOW_BUILD)/synth.v $(R11)/synth.v --database $(FLOW_BUILD)/final.v \
	  --liberty $(R11_LIBS) --edits $@.new --report $(R11)/reports/cones.txt
	mv $@.new $@

$(R11)/7_1_change.odb: $(FLOW_BUILD)/stamps/release11/change.sha
	$(call flow_run,7_1_change,env STAGE_IN=../final.odb STAGE_OUT=7_1_change.odb ECO_EDITS=$(R11)/edits.tcl \
	  $(OPENROAD) flow/eco_apply.tcl,$(R11))

$(R11)/7_2_grt.odb: $(FLOW_BUILD)/stamps/release11/grt.sha
	$(call flow_run,7_2_grt,env STAGE_IN=7_1_change.odb STAGE_OUT=7_2_grt.odb ECO_STEP=route $(OPENROAD) flow/eco.tcl,$(R11))

$(R11)/7_3_route.odb: $(FLOW_BUILD)/stamps/release11/route.sha
	$(call flow_run,7_3_route,env STAGE_IN=7_2_grt.odb STAGE_OUT=7_3_route.odb $(OPENROAD) flow/detail_route.tcl,$(R11))

$(R11)/7_4_fill.odb: $(FLOW_BUILD)/stamps/release11/fill.sha
	$(call flow_run,7_4_fill,env STAGE_IN=7_3_route.odb STAGE_OUT=7_4_fill.odb $(OPENROAD) flow/fill.tcl,$(R11))

# Timing rounds as in release 1.0, judged against this release's configuration. Round N works in
# release11/eco_N and reads the filled database of the round before.
r11_dir = $(R11)/eco_$(1)
r11_input = $(if $(filter 1,$(1)),7_4_fill.odb,eco_$(word $(1),0 1 2 3)/6_8_eco_fill.odb)
r11_spefs = $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(call r11_dir,$(1))/extract/parasitics/$(corner).spef)
R11_STEP_RUN = env ECO_PARASITICS=$(call r11_dir,$(1))/extract/parasitics ECO_STEP=$(2) $(OPENROAD) flow/eco.tcl

define r11_stamps
$(call flow_stamp,release11/eco_$(1)/judge,$(R11_CONFIG) signoff/urtite_anc_common.toml flow/eco_misses.py flow/eco_margin.py,$(R11)/$(call r11_input,$(1)))
endef

define r11_round_stamps
$(call flow_stamp,release11/eco_$(1)/clock,flow/eco.tcl flow/clock_slew.tcl flow/common.tcl $(FLOW_SDC) $(R11)/$(call r11_input,$(1)) $(call r11_spefs,$(1)),$(call r11_dir,$(1))/misses.txt)
$(call flow_stamp,release11/eco_$(1)/func,flow/eco.tcl flow/common.tcl $(FLOW_SDC) $(call r11_spefs,$(1)),$(call r11_dir,$(1))/6_1_eco_clock.odb)
$(call flow_stamp,release11/eco_$(1)/scan,flow/eco.tcl flow/common.tcl $(FLOW_SDC) $(call r11_spefs,$(1)),$(call r11_dir,$(1))/6_2_eco_func.odb)
$(call flow_stamp,release11/eco_$(1)/bist,flow/eco.tcl flow/common.tcl $(FLOW_SDC) $(call r11_spefs,$(1)),$(call r11_dir,$(1))/6_3_eco_scan.odb)
$(call flow_stamp,release11/eco_$(1)/grt,flow/eco.tcl flow/common.tcl,$(call r11_dir,$(1))/6_4_eco_bist.odb)
$(call flow_stamp,release11/eco_$(1)/route,flow/detail_route.tcl flow/common.tcl,$(call r11_dir,$(1))/6_6_eco_grt.odb)
$(call flow_stamp,release11/eco_$(1)/fill,flow/fill.tcl flow/common.tcl,$(call r11_dir,$(1))/6_7_eco_route.odb)
endef

$(foreach round,$(ECO_JUDGED),$(eval $(call r11_stamps,$(round))))
$(foreach round,$(ECO_REPAIRED),$(eval $(call r11_round_stamps,$(round))))

define r11_judge
$(call r11_dir,$(1))/misses.txt: $(FLOW_BUILD)/stamps/release11/eco_$(1)/judge.sha
	@mkdir -p $$(@D)/logs
	sed -e 's|^synth = .*|synth = "$(R11)/synth.v"|' -e 's|^odb = .*|odb = "$(R11)/$(call r11_input,$(1))"|' \
	  -e 's|^gds = .*|gds = "$(R11)/final.gds"|' $(R11_CONFIG) > $$(@D)/extract.toml
	@echo "flow: 6_0_judge of release11/$(call r11_input,$(1)) in $$(@D)"
	@start=$$$$(date +%s); \
	signoff run $$(@D)/extract.toml --only parasitics,slack,electrical,clocks --out $$(@D)/extract > $$(@D)/logs/6_0_judge.log 2>&1; \
	status=$$$$?; \
	echo "flow: 6_0_judge took $$$$(( $$$$(date +%s) - start )) s, sign-off exit $$$$status"; \
	if [ $$$$status -gt 1 ]; then tail -n 40 $$(@D)/logs/6_0_judge.log; exit 1; fi
	python3 -B flow/eco_misses.py $$(@D)/extract/report.json > $$@.new
	python3 -B flow/eco_margin.py $$(@D)/extract/report.json $(R11_SETUP_MARGIN) > $$(@D)/margin.txt
	@mv $$@.new $$@
endef

define r11_round
$(call r11_dir,$(1))/6_1_eco_clock.odb: $(FLOW_BUILD)/stamps/release11/eco_$(1)/clock.sha
	$$(call flow_run,6_1_eco_clock,STAGE_IN=../$(call r11_input,$(1)) STAGE_OUT=6_1_eco_clock.odb $$(call R11_STEP_RUN,$(1),clock),$(call r11_dir,$(1)))

$(call r11_dir,$(1))/6_2_eco_func.odb: $(FLOW_BUILD)/stamps/release11/eco_$(1)/func.sha
	$$(call flow_run,6_2_eco_func,STAGE_IN=6_1_eco_clock.odb STAGE_OUT=6_2_eco_func.odb $$(call R11_STEP_RUN,$(1),func),$(call r11_dir,$(1)))

$(call r11_dir,$(1))/6_3_eco_scan.odb: $(FLOW_BUILD)/stamps/release11/eco_$(1)/scan.sha
	$$(call flow_run,6_3_eco_scan,STAGE_IN=6_2_eco_func.odb STAGE_OUT=6_3_eco_scan.odb $$(call R11_STEP_RUN,$(1),scan),$(call r11_dir,$(1)))

$(call r11_dir,$(1))/6_4_eco_bist.odb: $(FLOW_BUILD)/stamps/release11/eco_$(1)/bist.sha
	$$(call flow_run,6_4_eco_bist,STAGE_IN=6_3_eco_scan.odb STAGE_OUT=6_4_eco_bist.odb $$(call R11_STEP_RUN,$(1),bist),$(call r11_dir,$(1)))

$(call r11_dir,$(1))/6_6_eco_grt.odb: $(FLOW_BUILD)/stamps/release11/eco_$(1)/grt.sha
	$$(call flow_run,6_6_eco_grt,STAGE_IN=6_4_eco_bist.odb STAGE_OUT=6_6_eco_grt.odb $$(call R11_STEP_RUN,$(1),route),$(call r11_dir,$(1)))

$(call r11_dir,$(1))/6_7_eco_route.odb: $(FLOW_BUILD)/stamps/release11/eco_$(1)/route.sha
	$$(call flow_run,6_7_eco_route,env STAGE_IN=6_6_eco_grt.odb STAGE_OUT=6_7_eco_route.odb $$(OPENROAD) flow/detail_route.tcl,$(call r11_dir,$(1)))

$(call r11_dir,$(1))/6_8_eco_fill.odb: $(FLOW_BUILD)/stamps/release11/eco_$(1)/fill.sha
	$$(call flow_run,6_8_eco_fill,env STAGE_IN=6_7_eco_route.odb STAGE_OUT=6_8_eco_fill.odb $$(OPENROAD) flow/fill.tcl,$(call r11_dir,$(1)))
endef

$(foreach round,$(ECO_JUDGED),$(eval $(call r11_judge,$(round))))
$(foreach round,$(ECO_REPAIRED),$(eval $(call r11_round,$(round))))

# Rounds go on while the judge finds misses, as for release 1.0, and one more round is spent on a
# setup margin under R11_SETUP_MARGIN. The filled database without misses that has the largest worst
# setup slack becomes release11/final.odb. The stage fails after ECO_ROUNDS rounds with misses left,
# or as soon as a round leaves as many misses as it found.
$(R11)/final.odb: $(R11)/7_4_fill.odb flow-force
	@found=""; margin_round=0; best=""; best_slack=""; best_round=""; \
	for round in $$(seq 1 $$(( $(ECO_ROUNDS) + 1 ))); do \
	  $(MAKE) --no-print-directory $(R11)/eco_$$round/misses.txt || exit 1; \
	  misses=$$(awk '$$1 == "misses" { print $$2 }' $(R11)/eco_$$round/misses.txt); \
	  short=$$(awk '$$1 == "short" && NF == 2 { print $$2 }' $(R11)/eco_$$round/margin.txt); \
	  slack=$$(awk '$$1 == "setup_slack_ns" { print $$2 }' $(R11)/eco_$$round/margin.txt); \
	  case "$$misses$$short" in ''|*[!0-9]*) echo "eco: no count of misses or margin in $(R11)/eco_$$round"; exit 1;; esac; \
	  python3 -c "float('$$slack')" || { echo "eco: no setup slack in $(R11)/eco_$$round/margin.txt"; exit 1; }; \
	  input=$$([ $$round = 1 ] && echo 7_4_fill || echo eco_$$(( round - 1 ))/6_8_eco_fill); \
	  echo "eco: release11/$$input has $$misses misses, $$short setup items under $(R11_SETUP_MARGIN) ns, worst setup slack $$slack ns"; \
	  if [ $$misses = 0 ] && { [ -z "$$best" ] || python3 -c "import sys; sys.exit(not $$slack > $$best_slack)"; }; then \
	    best=$$input; best_slack=$$slack; best_round=$$round; \
	  fi; \
	  if [ $$misses = 0 ] && { [ $$short = 0 ] || [ $$margin_round = 1 ] || [ $$round -gt $(ECO_ROUNDS) ]; }; then \
	    for kind in odb def v; do \
	      cmp -s $(R11)/$$best.$$kind $(R11)/final.$$kind || cp $(R11)/$$best.$$kind $(R11)/final.$$kind || exit 1; \
	    done; \
	    echo "$(R11)/eco_$$best_round/extract" > $(R11)/final.extract; \
	    echo "eco: release11/final.odb is $$best, worst setup slack $$best_slack ns"; \
	    exit 0; \
	  fi; \
	  if [ $$misses = 0 ]; then \
	    margin_round=1; \
	    echo "eco: a round for the setup margin"; \
	  else \
	    grep "^fail" $(R11)/eco_$$round/misses.txt; \
	    if [ -n "$$found" ] && [ $$misses -ge $$found ]; then \
	      echo "eco: round $$(( round - 1 )) left $$misses misses of $$found, so another round will not converge"; \
	      rm -f $(R11)/final.odb $(R11)/final.def $(R11)/final.v; exit 1; \
	    fi; \
	    if [ $$round -gt $(ECO_ROUNDS) ]; then \
	      echo "eco: $$misses misses left after $(ECO_ROUNDS) rounds"; \
	      rm -f $(R11)/final.odb $(R11)/final.def $(R11)/final.v; exit 1; \
	    fi; \
	    found=$$misses; \
	  fi; \
	  $(MAKE) --no-print-directory $(R11)/eco_$$round/6_8_eco_fill.odb || exit 1; \
	done

$(R11)/final.gds: $(FLOW_BUILD)/stamps/release11/gds.sha
	$(call flow_run,7_gds,env LAYOUT_DEF=$(R11)/final.def LAYOUT_GDS=$(R11)/final.gds \
	  PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz -r flow/gds.py,$(R11))

.PHONY: release11-src release11-units release11-change release11
release11-src: $(R11)/design.json
release11-change: $(R11)/7_4_fill.odb
release11: $(R11)/final.odb $(R11)/final.gds

# the unit benches of the patched copy, release 1.0's merger among them
release11-units: $(R11)/design.json
	bash $(R11_SRC)/tests/unit/run.sh

# The cells that the change removed from release 1.0's chip, written into the except list of the
# [frozen] table of the configuration, which is then committed.
.PHONY: frozen-except
frozen-except: $(R11)/final.odb
	openroad -python -exit flow/frozen_except.py $(FLOW_BUILD)/final.odb $(R11)/final.odb $(R11_CONFIG)

# a picture of the changed chip, drawn as for release 1.0
$(R11)/final.png: $(R11)/final.odb flow/unit_boxes.py flow/unit_image.py
	$(call flow_run,7_boxes,env LAYOUT_ODB=$(R11)/final.odb LAYOUT_BOXES=$(R11)/final.boxes \
	  LAYOUT_CLOCK_PAD=u_pad_ring.u_pad_link_clk openroad -python -exit flow/unit_boxes.py,$(R11))
	$(call flow_run,7_image,env LAYOUT_BOXES=$(R11)/final.boxes LAYOUT_PNG=$(R11)/final.png klayout -zz -r flow/unit_image.py,$(R11))

.PHONY: release11-image
release11-image: $(R11)/final.png

# delay and hold cells of release 1.1's final chip by stage, mode and clock branches, at the fast
# corner of the sign-off extraction that passed it (runs/r21_hold_census.txt)
R11_CENSUS_STAGES = 3_3_repair 4_1_cts 4_1_tx 4_2_func 4_3_scan 4_4_bist 5_1_grt \
  $(foreach round,1 2 3,$(foreach stage,6_1_eco_clock 6_2_eco_func 6_3_eco_scan 6_4_eco_bist 6_8_eco_fill,eco_$(round)/$(stage))) \
  release11/7_1_change $(foreach round,1 2 3,$(foreach stage,6_1_eco_clock 6_2_eco_func 6_3_eco_scan 6_4_eco_bist 6_8_eco_fill,release11/eco_$(round)/$(stage)))

.PHONY: hold-census-1.1
hold-census-1.1: $(R11)/final.odb
	$(call flow_run,8_hold_census,openroad -python -exit flow/hold_census.py $(R11)/reports/hold_census.txt $(R11)/final.odb \
	  $$(for stage in $(R11_CENSUS_STAGES); do [ -f $(FLOW_BUILD)/$$stage.odb ] && echo $$stage=$(FLOW_BUILD)/$$stage.odb; done) \
	  --spef-dir $$(cat $(R11)/final.extract)/parasitics,$(R11))
