# Arcus-DET timing ECO to 1.125 GHz

include tools/eco.mk

# The start, its design file and the folder are the 1.0 base's unless a revision's make call sets them
ECO ?= $(BUILD)/eco
ECO_SOURCE ?= $(FLOW)/final
ECO_DESIGN_SOURCE ?= design.json
ECO_STAMPS := $(ECO)/stamps
ECO_BASE := $(ECO)/base
ECO_ROUNDS := round1 round2
ECO_STARTS := base $(ECO_ROUNDS)
ECO_LAST := $(ECO)/$(lastword $(ECO_ROUNDS))
ECO_FINAL := $(ECO)/final
ECO_TCL := eco/settings.tcl eco/timing.tcl eco/round.tcl $(SETTINGS) flow/timing.tcl $(SDC_FILES) $(LAYOUT_HOOK_FILES) \
  $(wildcard tools/hooks/eco/*.tcl)
ECO_CHECKS := scripts/eco_def.py scripts/check_disturbance.py scripts/check_eco_frozen.py
ECO_STAGE ?= final
ECO_SIGNOFF_ONLY ?= slack,electrical
ECO_SIGNOFF_OUT ?= $(BUILD)/signoff/eco_try

.PHONY: eco eco-base eco-round0 eco-checks eco-signoff eco-equiv check-eco-tests $(addprefix eco-,$(ECO_ROUNDS))

eco-base: $(ECO_BASE)/arcus_det.gds
eco-round0: $(ECO)/round0/round.log

# Redo a step or a check only when the content of its inputs changes, as the flow's stages do
$(eval $(call content_stamp_in,$(ECO_STAMPS),base,$(ECO_SOURCE)/arcus_det.def $(ECO_SOURCE)/arcus_det.gds))
$(eval $(call content_stamp_in,$(ECO_STAMPS),round0,$(ECO_BASE)/arcus_det.def eco/round0.tcl $(ECO_TCL)))
$(ECO_BASE)/arcus_det.def: $(ECO_BASE)/arcus_det.gds ;

# Start from the final layout, copied as it stands
$(ECO_BASE)/arcus_det.gds: $(ECO_STAMPS)/base.sha256
	@mkdir -p $(@D)
	cp $(addprefix $(ECO_SOURCE)/arcus_det.,odb def v) $(@D)/
	cp $(ECO_SOURCE)/arcus_det.gds $@

# Round 0: the base timed at the ECO period
$(ECO)/round0/round.log: $(ECO_STAMPS)/round0.sha256
	@mkdir -p $(@D)
	ECO_DIR=$(ECO) $(LAYOUT_RUN) eco/round0.tcl > $(@D)/run.log 2>&1 || (tail -20 $(@D)/run.log; exit 1)
	mv $(@D)/run.log $@
	@grep "^round0:" $@

# Each round runs its script on the round before, once that has passed its checks, then merges the GDS as the
# flow's final stage does
define eco_round
eco-$(1): $(ECO)/$(1)/arcus_det.gds $(ECO)/$(1)/equiv/pass $(ECO)/$(1)/disturbance.log $(ECO)/$(1)/frozen.log

$(ECO)/$(1)/arcus_det.def: $(ECO)/$(1)/arcus_det.gds ;
$(eval $(call content_stamp_in,$(ECO_STAMPS),$(1),$(ECO)/$(2)/arcus_det.def eco/$(1).tcl $(ECO_TCL) flow/merge_gds.py))
$(eval $(call content_stamp_in,$(ECO_STAMPS),$(1)_equiv,$(ECO)/$(1)/arcus_det.v $(ECO_BASE)/arcus_det.v tools/eco_equiv.yaml.in tools/eco.mk))
$(eval $(call content_stamp_in,$(ECO_STAMPS),$(1)_checks,$(ECO)/$(1)/arcus_det.def $(ECO_BASE)/arcus_det.def $(ECO_CHECKS)))
$(ECO)/$(1)/arcus_det.v: $(ECO)/$(1)/arcus_det.gds ;
$(ECO)/$(1)/equiv/pass: $(ECO_STAMPS)/$(1)_equiv.sha256
$(ECO)/$(1)/disturbance.log $(ECO)/$(1)/frozen.log: $(ECO_STAMPS)/$(1)_checks.sha256

$(ECO)/$(1)/arcus_det.gds: $(ECO_STAMPS)/$(1).sha256 \
  $(if $(filter base,$(2)),,$(addprefix $(ECO)/$(2)/,equiv/pass disturbance.log frozen.log))
	@mkdir -p $$(@D)
	ECO_DIR=$(ECO) ECO_START=$(ECO)/$(2)/arcus_det.odb ECO_ROUND=$(1) $(LAYOUT_RUN) eco/$(1).tcl > $$(@D)/round.log 2>&1 \
	  || (grep "^$(1):" $$(@D)/round.log; tail -5 $$(@D)/round.log; exit 1)
	@grep "^$(1):" $$(@D)/round.log
	klayout -zz -r flow/merge_gds.py -rd def_file=$$(@D)/arcus_det.def -rd gds_file=$$@ \
	  -rd platform_dir=$(FLOW_HOME)/platforms/asap7 > $$(@D)/merge_gds.log 2>&1 || (tail $$(@D)/merge_gds.log; rm -f $$@; exit 1)
	@grep "^merge_gds:" $$(@D)/merge_gds.log
endef
$(foreach index,$(shell seq $(words $(ECO_ROUNDS))),$(eval $(call eco_round,$(word $(index),$(ECO_ROUNDS)),$(word $(index),$(ECO_STARTS)))))

# Equivalence of a round's netlist with the base's
$(ECO)/%/equiv/pass: ECO_GOLDEN = $(ECO_BASE)/arcus_det.v
$(ECO)/%/equiv/pass: ECO_CANDIDATE = $(ECO)/$*/arcus_det.v
$(ECO)/%/equiv/pass: ECO_EQUIV_DIR = $(ECO)/$*/equiv
$(ECO)/%/equiv/pass:
	$(ECO_EQUIV_RUN)
	touch $@

# Instances added, removed, moved and resized since the base
$(ECO)/%/disturbance.log:
	python3 scripts/check_disturbance.py $(ECO_BASE)/arcus_det.def $(@D)/arcus_det.def > $@.new; \
	status=$$?; grep -v ": base" $@.new; [ $$status -eq 0 ] && mv $@.new $@

# Clock trunks, macros and the grid below M8 as in the base
$(ECO)/%/frozen.log:
	python3 scripts/check_eco_frozen.py $(ECO_BASE)/arcus_det.def $(@D)/arcus_det.def --macros $(MACROS) > $@.new; \
	status=$$?; grep -v ": base" $@.new; [ $$status -eq 0 ] && mv $@.new $@

# The last round is the ECO's final layout
$(ECO_FINAL)/arcus_det.gds: $(ECO_LAST)/arcus_det.gds
	@mkdir -p $(@D)
	cp $(addprefix $(ECO_LAST)/arcus_det.,odb def v spef) $(@D)/
	cp $< $@

# The flow's own layout checks on the final layout
eco-checks: $(ECO_FINAL)/arcus_det.gds
	$(MAKE) -k check-layout CHECK_LAYOUT=$(ECO_FINAL)/arcus_det.def CHECKS_DIR=$(ECO)/h_checks

# The bench runs at the ECO's periods, from the base's design file
$(ECO)/design.json: $(ECO_DESIGN_SOURCE) scripts/eco_design.py
	@mkdir -p $(@D)
	python3 scripts/eco_design.py $(ECO_DESIGN_SOURCE) $@

eco: $(ECO)/design.json eco-round0 $(addprefix eco-,$(ECO_ROUNDS)) $(ECO_FINAL)/arcus_det.gds eco-checks

# Sign-off of the final layout, or of a round with ECO_STAGE=round1, on the checks in ECO_SIGNOFF_ONLY
eco-signoff: $(ECO)/$(ECO_STAGE)/arcus_det.gds $(ECO)/design.json
	signoff run signoff/arcus_det_eco.toml -j 4 -D stage=$(ECO_STAGE) --only $(ECO_SIGNOFF_ONLY) --out $(ECO_SIGNOFF_OUT)

# Equivalence of any two netlists, for the bad-input tests
eco-equiv: ECO_EQUIV_DIR ?= $(ECO)/equiv
eco-equiv:
	$(ECO_EQUIV_RUN)

# Show the ECO's own checks failing on bad inputs
check-eco-tests:
	bash tests/eco/run.sh
check-tests: check-eco-tests

# Hand-off views of the ECO revision, and their read-back against its sign-off run
ECO_VIEWS := VIEWS_DB=$(ECO_FINAL)/arcus_det.odb VIEWS_DIR=$(ECO)/views VIEWS_PERIOD=888.889
$(ECO_FINAL)/arcus_det.odb $(ECO_FINAL)/arcus_det.def: $(ECO_FINAL)/arcus_det.gds ;

.PHONY: eco-views eco-views-check
eco-views: $(ECO_FINAL)/arcus_det.gds
	$(MAKE) views views-insertion $(ECO_VIEWS)

eco-views-check: $(ECO_FINAL)/arcus_det.gds
	$(MAKE) views-check $(ECO_VIEWS) VIEWS_SIGNOFF_CONFIG=signoff/arcus_det_eco.toml VIEWS_SIGNOFF_DIR=$(BUILD)/signoff/arcus_det_eco \
	  VIEWS_SIGNOFF_START=0
