# Arcus-DET low-power revision: release 1.1's patched sources with each SRAM's clock gated by its own enable

LP := $(BUILD)/lp
LP_SRC := $(LP)/src
LP_PATCHES := $(sort $(wildcard eco/lp/*.patch))
LP_RTL = $(addprefix $(LP_SRC)/,$(RTL))
LP_DESIGN := $(LP)/src.json

.PHONY: lp-src

# A copy of revision 1.1's patched RTL, bench and model with the low-power patches on top, and its design file.
# The bench, its cases and the model are revision 1.1's, unchanged.
$(eval $(call content_stamp,lp_src,$(R11_SOURCES) $(R11_PATCHES) $(LP_PATCHES) scripts/revision_design.py))
lp-src: $(LP_DESIGN)

$(LP_DESIGN): $(STAMPS)/lp_src.sha256 $(R11)/design.json
	rm -rf $(LP_SRC) && mkdir -p $(LP_SRC)
	cp -r $(R11_SRC)/rtl $(R11_SRC)/tb $(R11_SRC)/model $(R11_SRC)/tests $(LP_SRC)/
	for patch in $(LP_PATCHES); do patch -d $(LP_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	python3 scripts/revision_design.py design.json $@ --root $(LP_SRC)

$(LP_RTL): $(LP_DESIGN) ;
