# Hand-off views of the routed layout

# Database and period, which a later revision gives its own
VIEWS_DB ?= $(FLOW)/final/arcus_det.odb
VIEWS_DEF ?= $(VIEWS_DB:.odb=.def)
VIEWS_GDS ?= $(VIEWS_DB:.odb=.gds)
VIEWS_PERIOD ?= 925.926
VIEWS_DIR ?= $(BUILD)/views

# Sign-off's slack run on the same layout, which the read-back is held to
VIEWS_SIGNOFF_CONFIG ?= signoff/arcus_det.toml
VIEWS_SIGNOFF_DIR ?= $(BUILD)/signoff/views_slack
VIEWS_SIGNOFF_REPORT ?= $(VIEWS_SIGNOFF_DIR)/report.json
VIEWS_SIGNOFF_START ?= 1

VIEWS_CORNERS := SS TT FF
VIEWS_MODES := func shift
VIEWS_STAMPS := $(VIEWS_DIR)/stamps
VIEWS_ENV = VIEWS_DB=$(VIEWS_DB) VIEWS_DEF=$(VIEWS_DEF) VIEWS_DIR=$(VIEWS_DIR) VIEWS_PERIOD=$(VIEWS_PERIOD)
VIEWS_SPEFS := $(VIEWS_CORNERS:%=$(VIEWS_DIR)/arcus_det_%.spef)
VIEWS_SDCS := $(VIEWS_MODES:%=$(VIEWS_DIR)/arcus_det_%.sdc)
VIEWS_LIBS := $(VIEWS_CORNERS:%=$(VIEWS_DIR)/arcus_det_%.lib)
VIEWS_FILES := $(VIEWS_DIR)/arcus_det.gds $(VIEWS_DIR)/arcus_det.lef $(VIEWS_DIR)/arcus_det.v $(VIEWS_DIR)/arcus_det_physical.v \
  $(VIEWS_SPEFS) $(VIEWS_SDCS) $(VIEWS_LIBS)

.PHONY: views views-check views-check-layout views-compare views-compare-models views-mixed-model views-test views-insertion

views: $(VIEWS_FILES)
	@echo "views: $(words $(VIEWS_FILES)) files in $(VIEWS_DIR) from $(VIEWS_DB) at $(VIEWS_PERIOD) ps"

# The base revision's database comes from the flow's final stage
$(FLOW)/final/arcus_det.odb: $(FINAL_GDS) ;

# Redo a step only when the content of its inputs changes, as the flow's stages do
define views_stamp
$(VIEWS_STAMPS)/$(1).sha256: $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo "$(3)"; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "views $(1): inputs changed"; fi
endef

$(eval $(call views_stamp,layout,$(VIEWS_DB) $(SETTINGS) flow/views.tcl))
$(eval $(call views_stamp,spef,$(VIEWS_DEF) $(SETTINGS) flow/views_spef.tcl))
$(foreach mode,$(VIEWS_MODES),$(eval $(call views_stamp,sdc_$(mode),$(VIEWS_DB) $(VIEWS_SPEFS) $(SDC_FILES) $(SETTINGS) flow/timing.tcl flow/views_sdc.tcl,period $(VIEWS_PERIOD))))
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_stamp,liberty_$(corner),$(VIEWS_DB) $(VIEWS_DIR)/arcus_det_$(corner).spef $(VIEWS_DIR)/arcus_det_models.sdc $(SETTINGS) flow/views_liberty.tcl)))

# Copy the merged GDS
$(VIEWS_DIR)/arcus_det.gds: $(VIEWS_GDS)
	@mkdir -p $(@D)
	cp $< $@

# Abstract and both netlists
$(VIEWS_DIR)/arcus_det.lef: $(VIEWS_STAMPS)/layout.sha256
	$(VIEWS_ENV) $(LAYOUT_RUN) flow/views.tcl > $(VIEWS_DIR)/views.log 2>&1 || (tail -20 $(VIEWS_DIR)/views.log; exit 1)
	@grep "^views:" $(VIEWS_DIR)/views.log

$(VIEWS_DIR)/arcus_det.v $(VIEWS_DIR)/arcus_det_physical.v: $(VIEWS_DIR)/arcus_det.lef ;

# Parasitics with sign-off's extraction, which the layout tool's own does not match
$(VIEWS_DIR)/arcus_det_SS.spef: $(VIEWS_STAMPS)/spef.sha256
	$(VIEWS_ENV) openroad -no_splash -exit flow/views_spef.tcl > $(VIEWS_DIR)/spef.log 2>&1 || (tail -20 $(VIEWS_DIR)/spef.log; exit 1)
	@grep "^views_spef:" $(VIEWS_DIR)/spef.log

$(VIEWS_DIR)/arcus_det_TT.spef $(VIEWS_DIR)/arcus_det_FF.spef: $(VIEWS_DIR)/arcus_det_SS.spef ;

# Constraints of each mode with every number resolved, and the functional ones without port drivers
$(VIEWS_DIR)/arcus_det_%.sdc: $(VIEWS_STAMPS)/sdc_%.sha256
	VIEWS_MODE=$* $(VIEWS_ENV) $(LAYOUT_RUN) flow/views_sdc.tcl > $(VIEWS_DIR)/sdc_$*.log 2>&1 || (tail -20 $(VIEWS_DIR)/sdc_$*.log; exit 1)
	@grep "^views_sdc:" $(VIEWS_DIR)/sdc_$*.log

$(VIEWS_DIR)/arcus_det_models.sdc: $(VIEWS_DIR)/arcus_det_func.sdc ;

# Timing model of each corner, in a session of its own
$(VIEWS_DIR)/arcus_det_%.lib: $(VIEWS_STAMPS)/liberty_%.sha256
	VIEWS_CORNER=$* $(VIEWS_ENV) $(LAYOUT_RUN) flow/views_liberty.tcl > $(VIEWS_DIR)/liberty_$*.log 2>&1 || (tail -20 $(VIEWS_DIR)/liberty_$*.log; exit 1)
	@grep "^views_liberty:" $(VIEWS_DIR)/liberty_$*.log

# Read-back
VIEWS_CHECK_DIR ?= $(VIEWS_DIR)/check
VIEWS_CHECK_LEF ?= $(VIEWS_DIR)/arcus_det.lef
VIEWS_CHECK_NETLIST ?= $(VIEWS_DIR)/arcus_det.v
VIEWS_CHECK_SDC ?=
VIEWS_CHECK_SPEF ?=
VIEWS_TIMING_LOGS := $(foreach mode,$(VIEWS_MODES),$(foreach corner,SS FF,$(VIEWS_CHECK_DIR)/timing_$(mode)_$(corner).log))
VIEWS_MODEL_LOGS := $(VIEWS_CORNERS:%=$(VIEWS_CHECK_DIR)/models_%.log)
VIEWS_MODEL_DIR ?= $(VIEWS_DIR)

# Read the abstract and the models into the layout tool
$(VIEWS_CHECK_DIR)/layout.log: $(VIEWS_DIR)/arcus_det.lef $(VIEWS_LIBS) FORCE
	@mkdir -p $(@D)
	@echo "views-check: abstract and models"
	@VIEWS_DIR=$(VIEWS_DIR) VIEWS_CHECK_LEF=$(VIEWS_CHECK_LEF) $(LAYOUT_RUN) scripts/views_check_layout.tcl > $@ 2>&1; \
	  echo "views_check_layout: exit status $$?" >> $@

# Time the written netlist, parasitics and constraints in a fresh timer session, one mode and corner each
$(VIEWS_CHECK_DIR)/timing_%.log: $(VIEWS_CHECK_NETLIST) $(VIEWS_SPEFS) $(VIEWS_SDCS) FORCE
	@mkdir -p $(@D)
	@echo "views-check: $(subst _, mode at ,$*)"
	@mode=$(word 1,$(subst _, ,$*)); corner=$(word 2,$(subst _, ,$*)); \
	  VIEWS_MODE=$$mode VIEWS_CORNER=$$corner VIEWS_CHECK_DIR=$(VIEWS_CHECK_DIR) VIEWS_CHECK_NETLIST=$(VIEWS_CHECK_NETLIST) \
	  VIEWS_CHECK_SPEF=$(or $(VIEWS_CHECK_SPEF),$(VIEWS_DIR)/arcus_det_$$corner.spef) \
	  VIEWS_CHECK_SDC=$(or $(VIEWS_CHECK_SDC),$(VIEWS_DIR)/arcus_det_$$mode.sdc) \
	  sta -no_splash -exit scripts/views_check_timing.tcl > $@ 2>&1 || echo "views_check_timing: FAIL exit status $$?" >> $@

# Flat clock-to-output times of the written netlist at each corner, which that corner's model must give
$(VIEWS_CHECK_DIR)/models_%.log: $(VIEWS_CHECK_NETLIST) $(VIEWS_SPEFS) $(VIEWS_DIR)/arcus_det_models.sdc FORCE
	@mkdir -p $(@D)
	@echo "views-check: clock-to-output at $*"
	@VIEWS_DIR=$(VIEWS_DIR) VIEWS_CORNER=$* VIEWS_CHECK_NETLIST=$(VIEWS_CHECK_NETLIST) \
	  sta -no_splash -exit scripts/views_check_models.tcl > $@ 2>&1 || echo "views_check_models: FAIL exit status $$?" >> $@

# Sign-off's slack run, in a folder of its own
# Its verdict is not this check's: the figures are taken even when a slack item fails. A level whose read-back is
# held to its whole sign-off run sets VIEWS_SIGNOFF_START=0, so that a missing or old report there stops the check
# instead of a slack run emptying that folder.
$(VIEWS_SIGNOFF_DIR)/report.json: $(VIEWS_DEF)
	@if [ "$(VIEWS_SIGNOFF_START)" != 1 ]; then \
	  echo "views: FAIL cannot measure: $@ is missing or older than $(VIEWS_DEF); the level's whole sign-off run writes it,"; \
	  echo "views: or give VIEWS_SIGNOFF_DIR a folder of its own for a slack run"; \
	  exit 1; \
	fi
	signoff run $(VIEWS_SIGNOFF_CONFIG) --only slack --out $(VIEWS_SIGNOFF_DIR) -j 4 > $(VIEWS_SIGNOFF_DIR).log 2>&1 || echo "views: sign-off's slack run ended with status $$?"
	@grep -E "^(PASS|FAIL|figures|SIGNOFF)" $(VIEWS_SIGNOFF_DIR).log || true
	@test -s $@

views-check-layout: $(VIEWS_CHECK_DIR)/layout.log
	@grep "^views_check_layout:" $<
	@grep -q "^views_check_layout: RESULT PASS" $<

views-compare:
	python3 scripts/views_compare.py $(VIEWS_SIGNOFF_REPORT) $(VIEWS_CHECK_DIR)

# Each corner's model against the flat times of the same corner, setting status=1 on a miss
VIEWS_COMPARE_MODELS = for corner in $(VIEWS_CORNERS); do \
	    python3 scripts/views_check_models.py $(VIEWS_MODEL_DIR)/arcus_det_$$corner.lib $(VIEWS_CHECK_DIR)/models_$$corner.log \
	      --corner $$corner || status=1; \
	  done

views-compare-models:
	@status=0; $(VIEWS_COMPARE_MODELS); exit $$status

views-check: $(VIEWS_CHECK_DIR)/layout.log $(VIEWS_TIMING_LOGS) $(VIEWS_MODEL_LOGS) $(VIEWS_SIGNOFF_REPORT)
	@grep "^views_check_layout:" $(VIEWS_CHECK_DIR)/layout.log
	@grep -h "^views_check_timing: .* at " $(VIEWS_TIMING_LOGS)
	@status=0; \
	  grep -q "^views_check_layout: RESULT PASS" $(VIEWS_CHECK_DIR)/layout.log || status=1; \
	  python3 scripts/views_compare.py $(VIEWS_SIGNOFF_REPORT) $(VIEWS_CHECK_DIR) || status=1; \
	  $(VIEWS_COMPARE_MODELS); \
	  exit $$status

# Bad input for the models' read-back: the FF model written from a session that holds SS as well
MIXED_MODEL ?= $(VIEWS_DIR)/bad/mixed/arcus_det_FF.lib
views-mixed-model:
	@mkdir -p $(dir $(MIXED_MODEL))
	VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR) MIXED_MODEL=$(MIXED_MODEL) $(LAYOUT_RUN) tests/views/mixed_model.tcl \
	  > $(MIXED_MODEL:.lib=.log) 2>&1 || (tail -5 $(MIXED_MODEL:.lib=.log); exit 1)
	@grep "^mixed_model:" $(MIXED_MODEL:.lib=.log)

# Show the read-back failing on bad inputs
views-test:
	bash tests/views/run.sh

# Mean clock insertion at each corner, which a chip's tree balances to
views-insertion: $(VIEWS_FILES)
	@for corner in $(VIEWS_CORNERS); do \
	  VIEWS_DIR=$(VIEWS_DIR) VIEWS_CORNER=$$corner sta -no_splash -exit scripts/report_insertion.tcl > $(VIEWS_DIR)/insertion_$$corner.log 2>&1 || \
	    { tail -5 $(VIEWS_DIR)/insertion_$$corner.log; exit 1; }; \
	  grep "^report_insertion:" $(VIEWS_DIR)/insertion_$$corner.log || exit 1; \
	done
