# Hand-off views, written from the final database into the build folder
HANDOFF_DESIGN := urtite_anc
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_LOGS ?= $(BUILD)/handoff-logs
HANDOFF_EXTRACT ?= $(BUILD)/handoff-extract
HANDOFF_ODB ?= $(R2)/final.odb
HANDOFF_GDS ?= $(R2)/final.gds
HANDOFF_SYNTH ?= $(R2)/synth.v
HANDOFF_CONFIG ?= $(R2_CONFIG)
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES := func scan bist
HANDOFF_VIEW := $(HANDOFF_DIR)/$(HANDOFF_DESIGN)

HANDOFF_FILES := $(HANDOFF_VIEW).gds $(HANDOFF_VIEW).lef $(HANDOFF_VIEW).v $(HANDOFF_VIEW).pg.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEW)_$(corner).lib $(HANDOFF_VIEW)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_VIEW)_$(mode).sdc)

HANDOFF_ENV = DESIGN=$(HANDOFF_DESIGN) HANDOFF_ODB=$(HANDOFF_ODB) PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR)

# run one tool with its log, and show the tail of the log when it fails
define handoff_run
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_LOGS)
	@echo "handoff: $(1)"
	@start=$$(date +%s); \
	if $(2) > $(HANDOFF_LOGS)/$(1).log 2>&1; then \
	  echo "handoff: $(1) took $$(( $$(date +%s) - start )) s"; \
	else \
	  tail -n 30 $(HANDOFF_LOGS)/$(1).log; echo "handoff: $(1) failed, see $(HANDOFF_LOGS)/$(1).log"; exit 1; \
	fi
endef

.PHONY: handoff handoff-manifest handoff-force pinout pinout-table
handoff-force:

handoff: $(HANDOFF_FILES) pinout
	$(MAKE) --no-print-directory handoff-manifest

# every view present and not empty, with its size and digest
handoff-manifest:
	python3 flow/manifest.py --source $(HANDOFF_ODB) --out $(HANDOFF_DIR)/MANIFEST $(HANDOFF_FILES)

# The views follow the content of the final database and GDS, each through a stamp of its own.
# Neither is rebuilt from here, since the flow's own stamps decide that, so make final runs first.
HANDOFF_SOURCE := $(HANDOFF_LOGS)/odb.sha

$(HANDOFF_LOGS)/odb.sha: STAMPED = $(HANDOFF_ODB)
$(HANDOFF_LOGS)/gds.sha: STAMPED = $(HANDOFF_GDS)
$(HANDOFF_LOGS)/odb.sha $(HANDOFF_LOGS)/gds.sha: handoff-force
	@mkdir -p $(@D)
	@test -s $(STAMPED) || { echo "handoff: $(STAMPED) is missing or empty, and make final builds it"; exit 1; }
	@sha256sum $(STAMPED) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# layout with seal ring and fill, as the flow streamed it
$(HANDOFF_VIEW).gds: $(HANDOFF_LOGS)/gds.sha
	@mkdir -p $(@D)
	cp $(HANDOFF_GDS) $@

$(HANDOFF_VIEW).v $(HANDOFF_VIEW).pg.v $(HANDOFF_VIEW).lef &: $(HANDOFF_SOURCE) flow/handoff_views.tcl
	$(call handoff_run,views,env $(HANDOFF_ENV) HANDOFF_DIR=$(HANDOFF_DIR) $(OPENROAD) flow/handoff_views.tcl)

$(HANDOFF_VIEW)_%.sdc: flow/handoff_sdc.py $(wildcard constraints/*.sdc)
	@mkdir -p $(@D)
	python3 flow/handoff_sdc.py $* $@

# Parasitics come from the sign-off command's own extraction of the final database, in a folder
# of their own, with a copy of the configuration that points at this build.
HANDOFF_PARASITICS := $(HANDOFF_EXTRACT)/run/parasitics

$(HANDOFF_EXTRACT)/done: $(HANDOFF_SOURCE) $(HANDOFF_CONFIG)
	@mkdir -p $(HANDOFF_EXTRACT)
	sed -e 's|^synth = .*|synth = "$(HANDOFF_SYNTH)"|' -e 's|^odb = .*|odb = "$(HANDOFF_ODB)"|' \
	  -e 's|^gds = .*|gds = "$(HANDOFF_GDS)"|' $(HANDOFF_CONFIG) > $(HANDOFF_EXTRACT)/$(HANDOFF_DESIGN).toml
	$(call handoff_run,extract,signoff run $(HANDOFF_EXTRACT)/$(HANDOFF_DESIGN).toml --only parasitics --out $(HANDOFF_EXTRACT)/run)
	@touch $@

$(HANDOFF_VIEW)_%.spef: $(HANDOFF_EXTRACT)/done
	@mkdir -p $(@D)
	test -s $(HANDOFF_PARASITICS)/$*.spef
	cp $(HANDOFF_PARASITICS)/$*.spef $@

# One session for each corner, because with several corners loaded the fast model takes the
# slow clock-to-output and hides hold misses at the board. The model's constraints leave out
# the board drivers, which the writer would otherwise count into every arc from a clock port.
# Each model is read back once its forwarded-clock arcs are edited.
$(HANDOFF_LOGS)/model.sdc: $(HANDOFF_VIEW)_func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(HANDOFF_VIEW)_%.lib: $(HANDOFF_SOURCE) $(HANDOFF_VIEW)_%.spef $(HANDOFF_LOGS)/model.sdc flow/timing_model.tcl flow/clock_output.py
	$(call handoff_run,model_$*,env $(HANDOFF_ENV) HANDOFF_CORNER=$* HANDOFF_SPEF=$(HANDOFF_VIEW)_$*.spef \
	  HANDOFF_SDC=$(HANDOFF_LOGS)/model.sdc HANDOFF_LIB=$@.new $(OPENROAD) flow/timing_model.tcl)
	@if grep -E "^\[(WARNING|ERROR) (STA|ORD)-" $(HANDOFF_LOGS)/model_$*.log; then \
	  echo "handoff: the model at $* was written with warnings, see $(HANDOFF_LOGS)/model_$*.log"; exit 1; fi
	python3 flow/clock_output.py $@.new tx_clk
	$(call handoff_run,read_model_$*,openroad -no_init -no_splash -exit <(echo "read_liberty $@.new; get_lib_cells */$(HANDOFF_DESIGN)"))
	mv $@.new $@

# The pinout table in the integration notes must equal what the script writes from the final
# database now. make pinout-table writes it into the document.
PINOUT_DOC ?= doc/integration.rst

pinout: $(HANDOFF_SOURCE)
	$(call handoff_run,pinout,openroad -python -exit flow/pinout.py $(HANDOFF_ODB) check $(PINOUT_DOC))

pinout-table: $(HANDOFF_SOURCE)
	$(call handoff_run,pinout_table,openroad -python -exit flow/pinout.py $(HANDOFF_ODB) write $(PINOUT_DOC))
