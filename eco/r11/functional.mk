# Arcus-DET revision 1.1 functional ECO on the 1.0 base

include tools/r11.mk

R11_BASE := $(R11)/base
R11_PATCH := $(R11)/patch
R11_FINAL := $(R11)/final
R11_FXN_LOGS := $(R11)/fxn_checks
R11_PATCH_RTL := eco/r11/patch.sv
R11_PATCH_TOP := arcus_r11_patch
# The patch's paths start at flops across the die and end after the base's clock tree has spent its share, so
# synthesis aims well inside core_clk's 925.926 ps: at the full period the overflow count missed by 210 ps.
R11_PATCH_PERIOD := 450
R11_PATCH_CELLS := $(R11_PATCH)/patch_cells.tcl
R11_PICTURE_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,$(foreach vt,R L SL,asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(addsuffix .lef,$(MACROS)))
R11_FXN_TCL := eco/r11/functional.tcl eco/timing.tcl eco/round.tcl $(SETTINGS) flow/timing.tcl $(SDC_FILES) \
  $(LAYOUT_HOOK_FILES)
R11_FXN_SCRIPTS := scripts/eco_def.py scripts/check_disturbance.py scripts/check_eco_frozen.py
R11_EQUIV_DIR := $(R11)/equiv
R11_EQUIV_NETLIST := $(R11_FINAL)/arcus_det.v
# The proof takes the 1.1 synthesis' stages as hints. With the 1.0 synthesis' stages it was still searching after 6 min,
# where these gave a pass in 25 s.
R11_EQUIV_STAGES := $(R11)/synth/stages

.PHONY: r11-base r11-patch r11-final r11-equiv r11-disturbance r11-frozen r11-fxn-picture

r11-base: $(R11_BASE)/arcus_det.odb
r11-patch: $(R11_PATCH_CELLS)
r11-final: $(R11_FINAL)/arcus_det.gds $(R11_FINAL)/arcus_det_change.png
r11-equiv: $(R11_EQUIV_DIR)/pass
r11-disturbance: $(R11_FXN_LOGS)/disturbance.log
r11-frozen: $(R11_FXN_LOGS)/frozen.log
r11-fxn-picture: $(R11_FINAL)/arcus_det_change.png

$(eval $(call content_stamp,r11_base,$(FINAL_DEF) $(addprefix $(FLOW)/final/arcus_det.,odb v spef)))
$(eval $(call content_stamp,r11_patch,$(R11_PATCH_RTL) tools/synth_patch.tcl eco/r11/functional.mk))
$(eval $(call content_stamp,r11_cells,$(R11_PATCH)/patch.v $(R11_PATCH_RTL) $(R11_BASE)/arcus_det.v $(R11_NETLIST) \
  scripts/eco_patch_cells.py))
$(eval $(call content_stamp,r11_final,$(R11_PATCH_CELLS) $(R11_BASE)/arcus_det.odb $(R11_FXN_TCL) flow/merge_gds.py))
$(eval $(call content_stamp,r11_picture,$(R11_BASE)/arcus_det.def $(R11_FINAL)/arcus_det.def scripts/eco_picture.py))
$(eval $(call content_stamp,r11_equiv,$(R11_EQUIV_NETLIST) $(R11_NETLIST) $(R11_RTL) $(EQUIV_INPUTS) tools/r11.mk \
  scripts/drop_ports.py))
$(eval $(call content_stamp,r11_checks,$(R11_BASE)/arcus_det.def $(R11_FINAL)/arcus_det.def $(R11_FXN_SCRIPTS)))

# Start from the 1.0 layout, copied as it stands
$(R11_BASE)/arcus_det.odb: $(STAMPS)/r11_base.sha256 | $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $(addprefix $(FLOW)/final/arcus_det.,def v spef gds) $(@D)/
	cp $(FLOW)/final/arcus_det.odb $@
$(R11_BASE)/arcus_det.def $(R11_BASE)/arcus_det.v: $(R11_BASE)/arcus_det.odb ;

# Synthesize the patch alone, as the design is
$(R11_PATCH)/patch.v: $(STAMPS)/r11_patch.sha256
	@mkdir -p $(@D)
	$(R11_PATCH_SYNTH_RUN) $(@D) $(R11_PATCH_TOP) $(R11_PATCH_PERIOD) $(R11_PATCH_RTL) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)

# Turn the patch's netlist into cells, pins and bindings for the layout
$(R11_PATCH_CELLS): $(STAMPS)/r11_cells.sha256
	python3 scripts/eco_patch_cells.py --patch-rtl $(R11_PATCH_RTL) --patch-netlist $(R11_PATCH)/patch.v \
	  --base $(R11_BASE)/arcus_det.v --reference $(R11_NETLIST) --prefix r11_fxn_ -o $@

# Make the change in the layout, then merge the GDS as the flow's final stage does
$(R11_FINAL)/arcus_det.gds: $(STAMPS)/r11_final.sha256
	@mkdir -p $(@D)
	R11_DIR=$(R11) $(LAYOUT_RUN) eco/r11/functional.tcl > $(@D)/functional.log 2>&1 \
	  || (grep "^r11_functional:" $(@D)/functional.log; tail -5 $(@D)/functional.log; exit 1)
	@grep "^r11_functional:" $(@D)/functional.log | grep -v "joins chain"
	klayout -zz -r flow/merge_gds.py -rd def_file=$(@D)/arcus_det.def -rd gds_file=$@ \
	  -rd platform_dir=$(FLOW_HOME)/platforms/asap7 > $(@D)/merge_gds.log 2>&1 || (tail $(@D)/merge_gds.log; rm -f $@; exit 1)
	@grep "^merge_gds:" $(@D)/merge_gds.log
$(R11_FINAL)/arcus_det.def $(R11_FINAL)/arcus_det.v: $(R11_FINAL)/arcus_det.gds ;

# Picture of the die and the changed region, with the cells new since the base marked
$(R11_FINAL)/arcus_det_change.png: $(STAMPS)/r11_picture.sha256
	python3 scripts/eco_picture.py $(R11_BASE)/arcus_det.def $(R11_FINAL)/arcus_det.def --lefs $(R11_PICTURE_LEFS) \
	  --macros $(MACROS) --title "Arcus-DET 1.1 functional ECO" -o $@ > $(@D)/picture.log 2>&1 \
	  || (tail $(@D)/picture.log; rm -f $@; exit 1)
	@grep "^eco_picture:" $(@D)/picture.log

# Prove the ECO's netlist equal to the patched RTL
$(R11_EQUIV_DIR)/pass: $(STAMPS)/r11_equiv.sha256
	$(R11_EQUIV_RUN)
	touch $@

# Count instances added, removed, moved and resized since the base
$(R11_FXN_LOGS)/disturbance.log: $(STAMPS)/r11_checks.sha256
	@mkdir -p $(@D)
	python3 scripts/check_disturbance.py $(R11_BASE)/arcus_det.def $(R11_FINAL)/arcus_det.def > $@.new; \
	status=$$?; grep -v ": base" $@.new; [ $$status -eq 0 ] && mv $@.new $@

# Check the clock trunks, macros and grid, with new sinks allowed on existing leaf nets alone
$(R11_FXN_LOGS)/frozen.log: $(STAMPS)/r11_checks.sha256
	@mkdir -p $(@D)
	python3 scripts/check_eco_frozen.py $(R11_BASE)/arcus_det.def $(R11_FINAL)/arcus_det.def --macros $(MACROS) \
	  --new-sinks > $@.new; status=$$?; grep -v ": base" $@.new; [ $$status -eq 0 ] && mv $@.new $@
