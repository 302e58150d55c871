# Arcus-DET levels built from release 1.1's sources by the base's stages

# Each level has its settings in flow/LEVEL.tcl, read over the base's, its results in build/LEVEL and its sign-off
# configuration in signoff/arcus_det_LEVEL.toml. The period stands once, in the level's settings, which synthesis'
# stamp also reads. The second argument is the level's test of its floorplan rules on bad inputs, the third the
# sources it takes: R11 for release 1.1's patched copy, LP for the low-power revision's.
R11_DESIGN := $(R11)/design.json
R11_SRC_TARGET := r11-src
LP_SRC_TARGET := lp-src
define derived_level
$(1)_DIR := $(BUILD)/$(1)
$(1)_PERIOD := $$(shell sed -n 's/^set core_period //p' flow/$(1).tcl)
$$(if $$($(1)_PERIOD),,$$(error flow/$(1).tcl sets no core_period))
$(1)_ARGS := FLOW=$$($(1)_DIR) FLOW_SETTINGS=flow/$(1).tcl CORE_PERIOD=$$($(1)_PERIOD) RTL="$$($(3)_RTL)" \
  SIGNOFF_CONFIG=signoff/arcus_det_$(1).toml EARLY_DIR=$$($(1)_DIR)/early \
  EQUIV_NETLIST=$$($(1)_DIR)/final/arcus_det.v
$(1)_VIEWS := VIEWS_DB=$$($(1)_DIR)/final/arcus_det.odb VIEWS_DIR=$$($(1)_DIR)/views VIEWS_PERIOD=$$($(1)_PERIOD) \
  FLOW_SETTINGS=flow/$(1).tcl
$(1)_CHECKS := CHECK_LAYOUT=$$($(1)_DIR)/final/arcus_det.def CHECK_NETLIST=$$($(1)_DIR)/final/arcus_det.v \
  CHECKS_DIR=$$($(1)_DIR)/h_checks FLOW_SETTINGS=flow/$(1).tcl \
  RESET_X_TB=$$($(3)_SRC)/tb/reset_x/reset_x_tb.sv RESET_X_FILES="$$($(3)_RTL) $$(sort $$(wildcard tb/models/*.sv))"

.PHONY: $(1)-synth $(1)-place $(1)-cts $(1)-route $(1)-final $(1)-drop $(1)-picture $(1)-equivalence $(1)-early $(1)-check-floorplan \
  $(1)-design $(1)-views $(1)-views-check $(1)-checks $(1)-flow $(1)-doc-picture

# The bench runs at the level's periods, from revision 1.1's design file
$(1)-design: $$($(1)_DIR)/design.json
$$($(1)_DIR)/design.json: $$($(3)_DESIGN) scripts/eco_design.py flow/$(1).tcl
	@mkdir -p $$(@D)
	python3 scripts/eco_design.py $$($(3)_DESIGN) $$@ --core-period-ps $$($(1)_PERIOD)

# Stages of the base's flow on the patched sources, with the level's settings and folder
$(1)-synth $(1)-place $(1)-cts $(1)-route $(1)-final $(1)-drop $(1)-picture: $(1)-%: $$($(3)_SRC_TARGET)
	$$(MAKE) $$* $$($(1)_ARGS)

$(1)-early: $$($(3)_SRC_TARGET) $(1)-design
	$$(MAKE) early $$($(1)_ARGS)

$(1)-check-floorplan: $$($(3)_SRC_TARGET)
	$$(MAKE) place $$($(1)_ARGS)
	FLOW_SETTINGS=flow/$(1).tcl $$(call CHECK_FLOORPLAN,$$($(1)_DIR)/place/arcus_det.def)
	$(2)

# Equivalence of the final netlist with release 1.1's RTL
$(1)-equivalence: $(1)-final
	$$(MAKE) equivalence $$($(1)_ARGS)

$(1)-flow: $(1)-final $(1)-picture $(1)-design $(1)-equivalence

# Small picture of the routed level for the README, committed, at the base's scale
$(1)-doc-picture: $$($(3)_SRC_TARGET)
	$$(MAKE) doc-picture $$($(1)_ARGS) DOC_PICTURE=doc/images/arcus_det_$(1)_routed.png

# Hand-off views and their read-back against the level's sign-off run
$(1)-views: $(1)-final
	$$(MAKE) views views-insertion $$($(1)_VIEWS)

$(1)-views-check: $(1)-final
	$$(MAKE) views-check $$($(1)_VIEWS) VIEWS_SIGNOFF_CONFIG=signoff/arcus_det_$(1).toml \
	  VIEWS_SIGNOFF_DIR=$$(SIGNOFF_DIR)/arcus_det_$(1) VIEWS_SIGNOFF_START=0

# Own checks of the routed level
$(1)-checks: $(1)-final $$($(3)_SRC_TARGET)
	status=0; \
	$$(MAKE) -k checks $$($(1)_CHECKS) || status=1; \
	echo "check-floorplan: $$($(1)_DIR)/final/arcus_det.def"; \
	FLOW_SETTINGS=flow/$(1).tcl $$(call CHECK_FLOORPLAN,$$($(1)_DIR)/final/arcus_det.def) \
	  > $$($(1)_DIR)/final/check_floorplan.log 2>&1 || status=1; \
	tail -1 $$($(1)_DIR)/final/check_floorplan.log; \
	exit $$$$status
endef

# Compact derivative: release 1.1's sources in an outline of its own at 888.889 ps
$(eval $(call derived_level,compact,bash tests/floorplan/run.sh compact,R11))
COMPACT := $(compact_DIR)

# Fast grade: release 1.1's sources in release 1.1's slot at 800 ps
# Its placed layout keeps the base's outline, pins, macros and grid, which release 1.1 kept too.
$(eval $(call derived_level,fast,$$(MAKE) place && bash tests/abstract/run.sh placed,R11))

# Write the fast grade's pin file anew from release 1.1's routed layout
.PHONY: fast-pins
fast-pins: r11-final
	python3 scripts/slot_pins.py $(R11)/final/arcus_det.def flow/fast_pins.tcl

# A level's slot against release 1.1's routed layout and abstract, and the check on bad inputs
define slot_check
.PHONY: $(1)-slot-check
$(1)-slot-check: $(1)-views r11-views r11-eco-views
	python3 scripts/check_abstract.py --reference-def $(R11)/final/arcus_det.def --reference-lef $(R11)/views/arcus_det.lef \
	  --def $$($(1)_DIR)/final/arcus_det.def --lef $$($(1)_DIR)/views/arcus_det.lef > $$($(1)_DIR)/final/check_abstract.log 2>&1; \
	  status=$$$$?; grep "^check_abstract: \(pass\|fail\|abstract\|PASS\|FAIL\)" $$($(1)_DIR)/final/check_abstract.log; \
	  [ $$$$status -eq 0 ]
	bash tests/abstract/run.sh
endef
$(eval $(call slot_check,fast))

# Low-power revision: release 1.1's sources with the SRAM clock gates, in release 1.1's slot at 888.889 ps
$(eval $(call derived_level,lp,$$(MAKE) place && bash tests/abstract/run.sh placed lp,LP))
$(eval $(call slot_check,lp))
