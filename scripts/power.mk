# SRAM activity and power by group

POWER_PERIOD_NS ?= 0.888889
MACRO_INSTANCES := \
  u_engine.u_weight_fetch.g_bank[0].u_sram=fakeram7_256x256 \
  u_engine.u_weight_fetch.g_bank[1].u_sram=fakeram7_256x256 \
  u_engine.u_weight_fetch.g_bank[2].u_sram=fakeram7_256x256 \
  u_engine.u_weight_fetch.g_bank[3].u_sram=fakeram7_256x256 \
  u_engine.u_row_buffer.g_bank[0].u_sram=fakeram_256x128 \
  u_engine.u_row_buffer.g_bank[1].u_sram=fakeram_256x128 \
  u_engine.u_row_buffer.g_bank[2].u_sram=fakeram_256x128 \
  u_engine.u_row_buffer.g_bank[3].u_sram=fakeram_256x128 \
  u_post.u_decoder.u_table=fakeram7_256x32 \
  u_post.u_suppress.g_bank[0].u_store=fakeram7_128x64 \
  u_post.u_suppress.g_bank[1].u_store=fakeram7_128x64

.PHONY: r11-macro-activity lp-macro-activity

# Each SRAM's enabled cycles and clock edges in the workload, on the RTL of release 1.1 and of the low-power
# revision. The low-power wrapper clocks its macro from its own gate (macro_clk).
R11_POWER_DIR ?= $(R11)/power
LP_POWER_DIR ?= $(LP)/power
R11_ACTIVITY := $(R11_POWER_DIR)/macro_activity.txt
LP_ACTIVITY := $(LP_POWER_DIR)/macro_activity.txt
r11-macro-activity: $(R11_ACTIVITY)
lp-macro-activity: $(LP_ACTIVITY)

$(R11_ACTIVITY): $(R11)/design.json
$(R11_ACTIVITY): ACTIVITY_DESIGN := $(R11)/design.json
$(R11_ACTIVITY): ACTIVITY_SRC := $(R11_SRC)
$(LP_ACTIVITY): $(LP_DESIGN)
$(LP_ACTIVITY): ACTIVITY_DESIGN := $(LP_DESIGN)
$(LP_ACTIVITY): ACTIVITY_SRC := $(LP_SRC)
$(LP_ACTIVITY): ACTIVITY_DEFINES := +define+ACTIVITY_MACRO_CLOCK=macro_clk
$(LP_ACTIVITY): ACTIVITY_FLAGS := --gated
ACTIVITY_CASES ?= $(ACTIVITY_SRC)/tests/cases

# Bench file list: the design's RTL, the bench's cell and macro models, the counter, then the bench
$(R11_ACTIVITY) $(LP_ACTIVITY): scripts/macro_activity.sv scripts/macro_activity.py scripts/bench_files.py
	@mkdir -p $(@D)
	@echo "macro_activity: $(ACTIVITY_DESIGN), workload at $(POWER_PERIOD_NS) ns"
	@python3 scripts/bench_files.py --prefix macro_activity $(ACTIVITY_DESIGN) \
	  $(sort $(wildcard $(ACTIVITY_SRC)/tb/models/*.sv)) scripts/macro_activity.sv > $(@D)/activity.f
	@$(call SIM_RUN,$(@D)/activity.f,arcus_det_tb,$(ACTIVITY_DEFINES) +test=workload +cases=$(ACTIVITY_CASES) \
	  +period_ns=$(POWER_PERIOD_NS)) > $(@D)/activity.log 2>&1; \
	python3 scripts/macro_activity.py --status $$? $(ACTIVITY_FLAGS) $(@D)/activity.log $@ $(MACRO_INSTANCES)

# Power by group from a sign-off power run (signoff run signoff/LEVEL.toml --only power --out DIR). Another level
# takes the same recipe, such as the low-power revision's:
#   make power-groups POWER_LEVEL=arcus_det_lp POWER_SIGNOFF_DIR=build/signoff/arcus_det_lp POWER_DIR=build/lp/power
POWER_LEVEL ?= arcus_det_eco_r11
POWER_CONFIG ?= signoff/$(POWER_LEVEL).toml
POWER_SIGNOFF_DIR ?= $(BUILD)/signoff_power/$(POWER_LEVEL)
POWER_DIR ?= $(R11)/eco/power
POWER_TOLERANCE_PCT ?= 0.1

.PHONY: power-groups eco-r11-power-groups

power-groups:
	@mkdir -p $(POWER_DIR) && rm -f $(POWER_DIR)/groups.txt
	@echo "power_groups: $(POWER_LEVEL) from $(POWER_SIGNOFF_DIR)"
	@macro_mw="$$(python3 scripts/macro_power.py $(POWER_CONFIG))" || exit 1; \
	POWER_LEVEL=$(POWER_LEVEL) POWER_SIGNOFF_DIR=$(POWER_SIGNOFF_DIR) POWER_GROUPS=$(POWER_DIR)/groups.txt POWER_MACRO_MW="$$macro_mw" \
	  POWER_TOLERANCE_PCT=$(POWER_TOLERANCE_PCT) openroad -no_splash -no_init -threads 1 -exit scripts/power_groups.tcl \
	  > $(POWER_DIR)/groups.log 2>&1; \
	status=$$?; grep "^power_groups:" $(POWER_DIR)/groups.log; \
	[ $$status -eq 0 ] && grep -q "RESULT PASS" $(POWER_DIR)/groups.log

eco-r11-power-groups:
	@$(MAKE) --no-print-directory power-groups POWER_LEVEL=arcus_det_eco_r11 \
	  POWER_SIGNOFF_DIR=$(BUILD)/signoff_power/arcus_det_eco_r11 POWER_DIR=$(R11)/eco/power
