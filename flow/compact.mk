# Arcus-DET compact derivative: release 1.1's sources through the base's stages, in its own outline at 888.889 ps

COMPACT := $(BUILD)/compact
# The period stands once, in the derivative's settings, which synthesis' stamp also reads
COMPACT_PERIOD := $(shell sed -n 's/^set core_period //p' flow/compact.tcl)
$(if $(COMPACT_PERIOD),,$(error flow/compact.tcl sets no core_period))
COMPACT_ARGS := FLOW=$(COMPACT) FLOW_SETTINGS=flow/compact.tcl CORE_PERIOD=$(COMPACT_PERIOD) RTL="$(R11_RTL)" \
  SIGNOFF_CONFIG=signoff/arcus_det_compact.toml EARLY_DIR=$(COMPACT)/early \
  EQUIV_NETLIST=$(COMPACT)/final/arcus_det.v
COMPACT_VIEWS := VIEWS_DB=$(COMPACT)/final/arcus_det.odb VIEWS_DIR=$(COMPACT)/views VIEWS_PERIOD=$(COMPACT_PERIOD)
COMPACT_CHECKS := CHECK_LAYOUT=$(COMPACT)/final/arcus_det.def CHECK_NETLIST=$(COMPACT)/final/arcus_det.v \
  CHECKS_DIR=$(COMPACT)/h_checks FLOW_SETTINGS=flow/compact.tcl \
  RESET_X_TB=$(R11_SRC)/tb/reset_x/reset_x_tb.sv RESET_X_FILES="$(R11_RTL) $(sort $(wildcard tb/models/*.sv))"

.PHONY: compact-synth compact-place compact-final compact-drop compact-picture compact-equivalence compact-early \
  compact-check-floorplan compact-design compact-views compact-views-check compact-checks compact-flow \
  compact-doc-picture

# The bench runs at the derivative's periods, from revision 1.1's design file
compact-design: $(COMPACT)/design.json
$(COMPACT)/design.json: $(R11)/design.json scripts/eco_design.py
	@mkdir -p $(@D)
	python3 scripts/eco_design.py $(R11)/design.json $@

# Stages of the base's flow on the patched sources, with the derivative's settings and folder
compact-synth compact-place compact-final compact-drop compact-picture: compact-%: r11-src
	$(MAKE) $* $(COMPACT_ARGS)

compact-early: r11-src compact-design
	$(MAKE) early $(COMPACT_ARGS)

compact-check-floorplan: r11-src
	$(MAKE) place $(COMPACT_ARGS)
	FLOW_SETTINGS=flow/compact.tcl $(call CHECK_FLOORPLAN,$(COMPACT)/place/arcus_det.def)
	bash tests/floorplan/run.sh compact

# Equivalence of the final netlist with release 1.1's RTL
compact-equivalence: compact-final
	$(MAKE) equivalence $(COMPACT_ARGS)

compact-flow: compact-final compact-picture compact-design compact-equivalence

# Small picture of the routed derivative for the README, committed, at the base's scale
compact-doc-picture: r11-src
	$(MAKE) doc-picture $(COMPACT_ARGS) DOC_PICTURE=doc/images/arcus_det_compact_routed.png

# Hand-off views and their read-back against the derivative's sign-off run
compact-views: compact-final
	$(MAKE) views views-insertion $(COMPACT_VIEWS) FLOW_SETTINGS=flow/compact.tcl

compact-views-check: compact-final
	$(MAKE) views-check $(COMPACT_VIEWS) FLOW_SETTINGS=flow/compact.tcl VIEWS_SIGNOFF_CONFIG=signoff/arcus_det_compact.toml \
	  VIEWS_SIGNOFF_DIR=$(SIGNOFF_DIR)/arcus_det_compact

# Own checks of the routed derivative
compact-checks: compact-final r11-src
	status=0; \
	$(MAKE) -k checks $(COMPACT_CHECKS) || status=1; \
	echo "check-floorplan: $(COMPACT)/final/arcus_det.def"; \
	FLOW_SETTINGS=flow/compact.tcl $(call CHECK_FLOORPLAN,$(COMPACT)/final/arcus_det.def) \
	  > $(COMPACT)/final/check_floorplan.log 2>&1 || status=1; \
	tail -1 $(COMPACT)/final/check_floorplan.log; \
	exit $$status
