# Arcus-DET build

include tools/tools.mk

BUILD := build
FLOW := $(BUILD)/flow
# The layout stages read their checkpoints from FLOW_DIR, and a derivative's settings over the base's from FLOW_SETTINGS
export FLOW_DIR := $(FLOW)
FLOW_SETTINGS ?=
export FLOW_SETTINGS
STAMPS := $(FLOW)/stamps
LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
MACROS := fakeram7_256x256 fakeram_256x128 fakeram7_256x32 fakeram7_128x64

RTL := rtl/arcus_pkg.sv $(filter-out rtl/arcus_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC := constraints/arcus_det_func.sdc
SDC_FILES := $(sort $(wildcard constraints/*.sdc))
SETTINGS := flow/settings.tcl $(FLOW_SETTINGS)
SIGNOFF_CONFIG := signoff/arcus_det.toml
EARLY_DIR := $(BUILD)/signoff/arcus_det.early

NETLIST := $(FLOW)/synth/arcus_det.v
FLOORPLAN_DB := $(FLOW)/floorplan/arcus_det.odb
PDN_DB := $(FLOW)/pdn/arcus_det.odb
SCAN_DB := $(FLOW)/scan/arcus_det.odb
PLACE_DB := $(FLOW)/place/arcus_det.odb
PLACE_DEF := $(FLOW)/place/arcus_det.def
CTS_DB := $(FLOW)/cts/arcus_det.odb
CTS_DEF := $(FLOW)/cts/arcus_det.def
ROUTE_DB := $(FLOW)/route/arcus_det.odb
ROUTE_DEF := $(FLOW)/route/arcus_det.def
FINAL_DEF := $(FLOW)/final/arcus_det.def
FINAL_GDS := $(FLOW)/final/arcus_det.gds
DROP_MAP := $(FLOW)/drop/VDD.png
PICTURE := $(FLOW)/picture/arcus_det.png
FINAL_PICTURE := $(FLOW)/picture/arcus_det_final.png
EQUIV_DIR := $(FLOW)/equivalence
EQUIV_NETLIST := $(FLOW)/place/arcus_det.v
EQUIV_STAGES := $(FLOW)/synth/stages

.PHONY: synth floorplan place cts route final drop picture picture-final doc-picture equivalence early check-floorplan ci-flow clean-flow
.DELETE_ON_ERROR:

synth: $(NETLIST)
floorplan: $(SCAN_DB)
place: $(PLACE_DEF)
cts: $(CTS_DEF)
route: $(ROUTE_DEF)
final: $(FINAL_GDS)
drop: $(DROP_MAP)
picture: $(PICTURE)
picture-final: $(FINAL_PICTURE)

# Redo a stage only when the content of its inputs changes: each stamp is rewritten only then. The new hash goes to a
# file of the make process's own, so that two make calls checking one stamp at once do not collide.
define content_stamp
$(STAMPS)/$(1).sha256: $(2) FORCE
	@mkdir -p $$(@D)
	@new=$$@.$$$$$$$$; sha256sum $(2) | sha256sum > $$$$new; \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; echo "$(1): inputs changed"; fi
endef
FORCE:

# The same in another folder, for steps that run once for each revision
define content_stamp_in
$(1)/$(2).sha256: $(3) FORCE
	@mkdir -p $$(@D)
	@new=$$@.$$$$$$$$; sha256sum $(3) | sha256sum > $$$$new; \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; echo "$(2): inputs changed"; fi
endef

$(eval $(call content_stamp,synth,$(RTL) $(SDC_FILES) tools/synth.tcl $(FLOW_SETTINGS)))
# A level's pin file, which its settings name, is an input of its floorplan alone
PIN_FILES := $(if $(FLOW_SETTINGS),$(shell sed -n 's/^set pin_placement_file //p' $(FLOW_SETTINGS)))
$(eval $(call content_stamp,floorplan,$(NETLIST) $(SDC_FILES) $(SETTINGS) $(PIN_FILES) flow/floorplan.tcl))
$(eval $(call content_stamp,pdn,$(FLOORPLAN_DB) $(SETTINGS) flow/pdn.tcl flow/grid.tcl))
$(eval $(call content_stamp,scan,$(PDN_DB) $(SETTINGS) flow/scan_swap.tcl))
$(eval $(call content_stamp,place,$(SCAN_DB) $(SDC_FILES) $(SETTINGS) flow/place.tcl))
$(eval $(call content_stamp,cts,$(PLACE_DB) $(SDC_FILES) $(SETTINGS) flow/cts.tcl flow/timing.tcl $(LAYOUT_HOOK_FILES)))
$(eval $(call content_stamp,route,$(CTS_DB) $(SDC_FILES) $(SETTINGS) flow/route.tcl flow/recover.tcl flow/timing.tcl $(LAYOUT_HOOK_FILES)))
$(eval $(call content_stamp,final,$(ROUTE_DB) $(SDC_FILES) $(SETTINGS) flow/final.tcl flow/timing.tcl flow/merge_gds.py $(LAYOUT_HOOK_FILES)))
$(eval $(call content_stamp,drop,$(FINAL_DEF) $(SETTINGS) flow/drop.tcl flow/grid.tcl))
$(eval $(call content_stamp,picture,$(PLACE_DEF) $(SETTINGS) flow/picture.tcl))
$(eval $(call content_stamp,picture_final,$(FINAL_DEF) $(SETTINGS) flow/picture.tcl))
$(eval $(call content_stamp,equivalence,$(EQUIV_NETLIST) $(NETLIST) $(RTL) $(EQUIV_INPUTS) scripts/drop_ports.py))

# Synthesis at the slow corner
$(NETLIST): $(STAMPS)/synth.sha256
	@mkdir -p $(@D)
	rm -rf $(@D)/stages
	$(SYNTH_RUN) $(@D) $(FUNC_SDC) $(RTL) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	@grep -E "^(cells|registers|area|worst slack)" $(@D)/synth.log

# Floorplan, power grid and scan flops
$(FLOORPLAN_DB): $(STAMPS)/floorplan.sha256
	@mkdir -p $(@D)
	$(LAYOUT_RUN) flow/floorplan.tcl > $(@D)/floorplan.log 2>&1 || (tail -20 $(@D)/floorplan.log; exit 1)
	@grep "^floorplan:" $(@D)/floorplan.log

$(PDN_DB): $(STAMPS)/pdn.sha256
	@mkdir -p $(@D)
	$(LAYOUT_RUN) flow/pdn.tcl > $(@D)/pdn.log 2>&1 || (tail -20 $(@D)/pdn.log; exit 1)
	@grep "^pdn:" $(@D)/pdn.log

$(SCAN_DB): $(STAMPS)/scan.sha256
	@mkdir -p $(@D)
	$(LAYOUT_RUN) flow/scan_swap.tcl > $(@D)/scan_swap.log 2>&1 || (tail -20 $(@D)/scan_swap.log; exit 1)
	@grep "^scan_swap:" $(@D)/scan_swap.log

# Placement, scan chains and the placed checks
$(PLACE_DEF): $(STAMPS)/place.sha256
	@mkdir -p $(@D)
	$(LAYOUT_RUN) flow/place.tcl > $(@D)/place.log 2>&1 || (grep "^place:" $(@D)/place.log | tail -20; exit 1)
	@grep "^place:" $(@D)/place.log | grep -v "removing\|chain"

$(EQUIV_NETLIST): $(PLACE_DEF) ;
$(PLACE_DB): $(PLACE_DEF) ;

# Clock tree, hold and setup repair
$(CTS_DEF): $(STAMPS)/cts.sha256
	@mkdir -p $(@D)
	$(LAYOUT_RUN) flow/cts.tcl > $(@D)/cts.log 2>&1 || (grep "^cts:" $(@D)/cts.log; tail -5 $(@D)/cts.log; exit 1)
	@grep "^cts:" $(@D)/cts.log | grep -v "hangs on"

$(CTS_DB): $(CTS_DEF) ;

# Global and detailed routing, and fill
$(ROUTE_DEF): $(STAMPS)/route.sha256
	@mkdir -p $(@D)
	$(LAYOUT_RUN) flow/route.tcl > $(@D)/route.log 2>&1 || (grep "^route:" $(@D)/route.log; tail -5 $(@D)/route.log; exit 1)
	@grep "^route:" $(@D)/route.log

$(ROUTE_DB): $(ROUTE_DEF) ;

# Final layout, netlist and GDS
$(FINAL_GDS): $(STAMPS)/final.sha256
	@mkdir -p $(@D)
	$(LAYOUT_RUN) flow/final.tcl > $(@D)/final.log 2>&1 || (grep "^final:" $(@D)/final.log; tail -5 $(@D)/final.log; exit 1)
	@grep "^final:" $(@D)/final.log
	klayout -zz -r flow/merge_gds.py -rd def_file=$(FINAL_DEF) -rd gds_file=$@ -rd platform_dir=$(FLOW_HOME)/platforms/asap7 > $(@D)/merge_gds.log 2>&1 || (tail $(@D)/merge_gds.log; rm -f $@; exit 1)
	@grep "^merge_gds:" $(@D)/merge_gds.log

$(FINAL_DEF): $(FINAL_GDS) ;

# Drop estimate of the final layout and the map of VDD
$(DROP_MAP): $(STAMPS)/drop.sha256
	@mkdir -p $(@D)
	$(LAYOUT_RUN) flow/drop.tcl > $(@D)/drop.log 2>&1 || (tail -20 $(@D)/drop.log; exit 1)
	@grep "^drop:" $(@D)/drop.log
	python3 scripts/drop_map.py $(@D)/VDD.voltage.csv $@ --supply 0.7 --nominal 0.7 --def $(FINAL_DEF)

# Picture of the placed layout
$(PICTURE): $(STAMPS)/picture.sha256
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PLACE_DEF) PICTURE_PNG=$@ openroad -exit flow/picture.tcl > $(@D)/picture.log 2>&1 || (tail $(@D)/picture.log; exit 1)

# Small picture of the routed layout for the README, committed
DOC_PICTURE := doc/images/arcus_det_routed.png
doc-picture: $(FINAL_DEF)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$(DOC_PICTURE) PICTURE_RESOLUTION=0.43 \
	  openroad -exit flow/picture.tcl > $(FLOW)/picture/doc_picture.log 2>&1 || (tail $(FLOW)/picture/doc_picture.log; exit 1)

# Picture of the routed layout
$(FINAL_PICTURE): $(STAMPS)/picture_final.sha256
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$@ openroad -exit flow/picture.tcl > $(@D)/picture_final.log 2>&1 || (tail $(@D)/picture_final.log; exit 1)

# Equivalence of the placed netlist with the RTL
$(EQUIV_DIR)/pass: $(STAMPS)/equivalence.sha256
	$(EQUIV_RUN)
	touch $@

equivalence: $(EQUIV_DIR)/pass

# Sign-off's early checks on the placed layout
early: $(PLACE_DEF)
	signoff run $(SIGNOFF_CONFIG) -j 4 --early $(PLACE_DEF) --out $(EARLY_DIR)

# Own checks of the placed layout against the floorplan plan
# The floorplan check of one layout, under the settings that FLOW_SETTINGS names
CHECK_FLOORPLAN = CHECK_DEF=$(1) openroad -exit -no_init scripts/check_floorplan.tcl
check-floorplan: $(PLACE_DEF)
	$(call CHECK_FLOORPLAN,$(PLACE_DEF))
	bash tests/floorplan/run.sh base

ci-flow: place check-floorplan equivalence early picture

clean-flow:
	rm -rf $(FLOW)

# Own checks of the routed design (instances, clock tree, Vt share, outline, layers, scan shift, four-state reset)
-include scripts/checks.mk
include flow/views.mk

# Continuous integration: the model, the bench with mutants, the flow through placement and the own checks
.PHONY: ci signoff signoff-1.0
ci:
	bash scripts/ci.sh

# Release 1.0: both revisions to GDS with their views, both whole sign-off runs side by side, then the own checks.
# Run the own checks even when sign-off fails, and fail if either did. SIGNOFF_FLAGS=--release applies the
# release bars, and --record writes runs/signoff.csv, one revision at a time (BASE_ or ECO_SIGNOFF_FLAGS).
SIGNOFF_FLAGS ?=
BASE_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
ECO_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
SIGNOFF_DIR := $(BUILD)/signoff
signoff-1.0: final picture-final eco views views-insertion eco-views
	@mkdir -p $(SIGNOFF_DIR)
	status=0; \
	signoff run signoff/arcus_det.toml -j 4 $(BASE_SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/arcus_det > $(SIGNOFF_DIR)/arcus_det.log 2>&1 & base=$$!; \
	signoff run signoff/arcus_det_eco.toml -j 4 $(ECO_SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/arcus_det_eco > $(SIGNOFF_DIR)/arcus_det_eco.log 2>&1 & eco=$$!; \
	wait $$base || status=1; wait $$eco || status=1; \
	cat $(SIGNOFF_DIR)/arcus_det.log $(SIGNOFF_DIR)/arcus_det_eco.log; \
	$(MAKE) -k checks eco-checks views-check eco-views-check VIEWS_SIGNOFF_DIR=$(SIGNOFF_DIR)/arcus_det \
	  VIEWS_SIGNOFF_START=0 || status=1; \
	exit $$status

# Release 1.4: the 1.1 revisions (the functional ECO on the 1.0 base and the timing ECO on its result), the
# compact derivative, the fast grade and the low-power revision, with their proofs, checks and views, the five whole
# sign-off runs, then the own checks, the slot checks of the fast grade and the low-power revision and the views'
# read-back. R11_, R11_ECO_, COMPACT_, FAST_ and LP_SIGNOFF_FLAGS pass flags to one level alone.
R11_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
R11_ECO_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
COMPACT_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
FAST_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
LP_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
# Four sign-off runs side by side ran out of the machine's 47 GB, so at most this many run at once.
SIGNOFF_PARALLEL ?= 3
SIGNOFF_LEVELS = "arcus_det_r11 $(R11_SIGNOFF_FLAGS)" "arcus_det_eco_r11 $(R11_ECO_SIGNOFF_FLAGS)" \
  "arcus_det_fast $(FAST_SIGNOFF_FLAGS)" "arcus_det_compact $(COMPACT_SIGNOFF_FLAGS)" "arcus_det_lp $(LP_SIGNOFF_FLAGS)"
signoff: SHELL := /bin/bash
signoff: r11-final r11-proofs r11-picture r11-eco r11-views r11-eco-views compact-flow compact-views fast-flow fast-views \
  lp-flow lp-views
	@mkdir -p $(SIGNOFF_DIR)
	status=0; running=0; \
	for level in $(SIGNOFF_LEVELS); do \
	  set -- $$level; name=$$1; shift; \
	  if [ $$running -ge $(SIGNOFF_PARALLEL) ]; then wait -n || status=1; running=$$((running - 1)); fi; \
	  echo "signoff: starting $$name"; \
	  signoff run signoff/$$name.toml -j 4 "$$@" --out $(SIGNOFF_DIR)/$$name > $(SIGNOFF_DIR)/$$name.log 2>&1 & \
	  running=$$((running + 1)); \
	done; \
	while [ $$running -gt 0 ]; do wait -n || status=1; running=$$((running - 1)); done; \
	for level in $(SIGNOFF_LEVELS); do set -- $$level; cat $(SIGNOFF_DIR)/$$1.log; done; \
	$(MAKE) -k r11-checks r11-views-check r11-eco-views-check compact-checks compact-views-check fast-checks fast-views-check \
	  fast-slot-check lp-checks lp-views-check lp-slot-check lp-macro-gates lp-macro-activity lp-stale-read-check \
	  || status=1; \
	exit $$status

include eco/eco.mk
include eco/r11.mk
include eco/lp.mk
include flow/levels.mk
include scripts/power.mk
include scripts/stale_read.mk
include tests/pix_stall/pix_stall.mk
