# Pixel stall sweep

# Every stretch of pix_tready low that the stopped engine, a full ring, the frame's end or a line fill does not
# explain must stay within the bound. The targeted case must reach its known stretch, so that a bench that sees
# nothing cannot pass.
PIX_STALL_DIR ?= $(BUILD)/pix_stall
PIX_STALL_BOUND ?= 6
PIX_STALL_TARGET ?= 4
PIX_STALL_COUNT ?= 20000
PIX_STALL_BAD_COUNT ?= 40
PIX_STALL_SEED ?= 1
PIX_STALL_JOBS ?= 4
PIX_STALL_BENCH := tests/pix_stall/pix_stall_tb.sv
PIX_STALL_MODELS = $(addprefix $(R11_SRC)/,$(sort $(wildcard tb/models/*.sv)))
PIX_STALL_SWEEP = python3 tests/pix_stall/sweep.py --seed $(PIX_STALL_SEED) --bound $(PIX_STALL_BOUND) \
  --target-least $(PIX_STALL_TARGET) --jobs $(PIX_STALL_JOBS)
PIX_STALL_BAD := $(PIX_STALL_DIR)/bad
PIX_STALL_BAD_RTL = $(filter-out %/arcus_row_buffer.sv,$(R11_RTL)) $(PIX_STALL_BAD)/rtl/arcus_row_buffer.sv

# Build the bench: output folder, then the RTL
define PIX_STALL_BUILD
@mkdir -p $(1)
@echo "pix_stall: building $(1)/pix_stall_tb"
@verilator --binary --timing --timescale 1ns/1ps -j $(PIX_STALL_JOBS) -Wno-fatal -Wno-lint -Wno-style \
  --top-module pix_stall_tb -Mdir $(1) -o pix_stall_tb $(2) $(PIX_STALL_MODELS) $(PIX_STALL_BENCH) \
  > $(1)/build.log 2>&1 || (tail -20 $(1)/build.log; exit 1)
endef

.PHONY: pix-stall-sweep pix-stall-bad-input

$(PIX_STALL_DIR)/obj/pix_stall_tb: $(R11_RTL) $(PIX_STALL_BENCH)
	$(call PIX_STALL_BUILD,$(@D),$(R11_RTL))

pix-stall-sweep: r11-src $(PIX_STALL_DIR)/obj/pix_stall_tb
	$(PIX_STALL_SWEEP) --bench $(PIX_STALL_DIR)/obj/pix_stall_tb --out $(PIX_STALL_DIR) --count $(PIX_STALL_COUNT)

# The same sweep on a row buffer whose ingress waits for its bank to be quiet for three cycles, which must fail on
# the bound
pix-stall-bad-input: r11-src
	rm -rf $(PIX_STALL_BAD) && mkdir -p $(PIX_STALL_BAD)/rtl
	cp $(R11_SRC)/rtl/arcus_row_buffer.sv $(PIX_STALL_BAD)/rtl/
	patch -d $(PIX_STALL_BAD) -p1 -s --no-backup-if-mismatch < tests/pix_stall/bad_input.patch
	$(call PIX_STALL_BUILD,$(PIX_STALL_BAD)/obj,$(PIX_STALL_BAD_RTL))
	@if $(PIX_STALL_SWEEP) --label pix_stall_bad --bench $(PIX_STALL_BAD)/obj/pix_stall_tb --out $(PIX_STALL_BAD) \
	  --count $(PIX_STALL_BAD_COUNT); then \
	  echo "pix_stall_bad: FAIL the sweep passed on the patched row buffer"; exit 1; \
	elif ! grep -q "^FAIL: bound exceeded" $(PIX_STALL_BAD)/summary.txt; then \
	  echo "pix_stall_bad: FAIL the sweep failed, but not on the bound"; exit 1; \
	fi
	@echo "pix_stall_bad: PASS the sweep failed on the bound of $(PIX_STALL_BOUND) cycles"
