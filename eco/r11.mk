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
