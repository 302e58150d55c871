# Arcus-DET revision 1.1: the patched sources, the functional ECO on the 1.0 base, and the timing ECO on its result

R11 := $(BUILD)/r11
R11_SRC := $(R11)/src
R11_PATCHES := $(sort $(wildcard eco/r11/*.patch))
R11_SOURCES := $(RTL) $(sort $(wildcard tb/*.sv tb/*/*.sv tb/bench.f model/*.py)) design.json
R11_RTL = $(addprefix $(R11_SRC)/,$(RTL))

.PHONY: r11-src

# The patched copy of the RTL, bench and model, with its cases written by the patched model
$(eval $(call content_stamp,r11_src,$(R11_SOURCES) $(R11_PATCHES) scripts/revision_design.py))
r11-src: $(R11)/design.json

$(R11)/design.json: $(STAMPS)/r11_src.sha256
	rm -rf $(R11_SRC) && mkdir -p $(R11_SRC)/tests
	cp -r rtl tb model $(R11_SRC)/
	cp -r tests/cases $(R11_SRC)/tests/
	for patch in $(R11_PATCHES); do patch -d $(R11_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	python3 $(R11_SRC)/model/make_cases.py > $(R11)/cases.log 2>&1 || (tail $(R11)/cases.log; exit 1)
	python3 scripts/revision_design.py design.json $@ --root $(R11_SRC)

# Synthesis of the patched RTL, as the base's: sign-off's reference netlist of revision 1.1 (files.synth)
R11_NETLIST := $(R11)/synth/arcus_det.v
$(R11_RTL): $(R11)/design.json ;
$(eval $(call content_stamp,r11_synth,$(R11_RTL) $(SDC_FILES) tools/synth.tcl))
$(R11_NETLIST): $(STAMPS)/r11_synth.sha256
	@mkdir -p $(@D)
	rm -rf $(@D)/stages
	$(SYNTH_RUN) $(@D) $(FUNC_SDC) $(R11_RTL) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	@grep -E "^(cells|registers|area|worst slack)" $(@D)/synth.log

# Functional ECO on a copy of the routed 1.0 base
-include eco/r11/functional.mk

# Timing ECO of revision 1.1: the rounds of 1.0's timing ECO, run on the 1.1 base
R11_ECO := $(R11)/eco
R11_ECO_ARGS := ECO=$(R11_ECO) ECO_SOURCE=$(R11)/final ECO_DESIGN_SOURCE=$(R11)/design.json
R11_VIEWS := VIEWS_DB=$(R11)/final/arcus_det.odb VIEWS_DIR=$(R11)/views VIEWS_PERIOD=925.926
R11_ECO_VIEWS := VIEWS_DB=$(R11_ECO)/final/arcus_det.odb VIEWS_DIR=$(R11_ECO)/views VIEWS_PERIOD=888.889
R11_CHECKS := CHECK_LAYOUT=$(R11)/final/arcus_det.def CHECK_NETLIST=$(R11)/final/arcus_det.v CHECKS_DIR=$(R11)/h_checks \
  RESET_X_TB=$(R11_SRC)/tb/reset_x/reset_x_tb.sv RESET_X_FILES="$(R11_RTL) $(sort $(wildcard tb/models/*.sv))"

.PHONY: r11-eco r11-views r11-eco-views r11-checks r11-views-check r11-eco-views-check r11-picture

r11-eco: r11-final r11-src
	$(MAKE) eco $(R11_ECO_ARGS)

# Hand-off views of both 1.1 revisions, and their read-back against each one's sign-off run
r11-views: r11-final
	$(MAKE) views views-insertion $(R11_VIEWS)

r11-eco-views: r11-eco
	$(MAKE) views views-insertion $(R11_ECO_VIEWS)

r11-views-check: r11-final
	$(MAKE) views-check $(R11_VIEWS) VIEWS_SIGNOFF_CONFIG=signoff/arcus_det_r11.toml VIEWS_SIGNOFF_DIR=$(SIGNOFF_DIR)/arcus_det_r11 \
	  VIEWS_SIGNOFF_START=0

r11-eco-views-check: r11-eco
	$(MAKE) views-check $(R11_ECO_VIEWS) VIEWS_SIGNOFF_CONFIG=signoff/arcus_det_eco_r11.toml \
	  VIEWS_SIGNOFF_DIR=$(SIGNOFF_DIR)/arcus_det_eco_r11 VIEWS_SIGNOFF_START=0

# Own checks of the 1.1 base: layout, scan shift through the new flops, four-state reset of the patched RTL and netlist,
# and the floorplan checks on both 1.1 layouts
r11-checks: r11-final r11-src r11-eco
	status=0; \
	$(MAKE) -k checks $(R11_CHECKS) || status=1; \
	for layout in $(R11)/final $(R11_ECO)/final; do \
	  echo "check-floorplan: $$layout/arcus_det.def"; \
	  $(call CHECK_FLOORPLAN,$$layout/arcus_det.def) > $$layout/check_floorplan.log 2>&1 || status=1; \
	  tail -1 $$layout/check_floorplan.log; \
	done; \
	exit $$status

# Picture of the 1.1 base
r11-picture: r11-final
	@mkdir -p $(R11)/picture
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(R11)/final/arcus_det.def PICTURE_PNG=$(R11)/picture/arcus_det.png \
	  openroad -exit flow/picture.tcl > $(R11)/picture/picture.log 2>&1 || (tail $(R11)/picture/picture.log; exit 1)

# Proof and disturbance checks of the functional ECO
.PHONY: r11-proofs
r11-proofs: r11-equiv r11-disturbance r11-frozen
