# Own checks of the layout and the netlist

CHECKS_DIR ?= $(BUILD)/h_checks
CHECK_LAYOUT ?= $(FLOW)/final/arcus_det.def
CHECK_SPEF ?=
CHECK_NETLIST ?= $(FLOW)/final/arcus_det.v
RESET_X_FILES ?= $(RTL) $(sort $(wildcard tb/models/*.sv))
RESET_X_TB ?= tb/reset_x/reset_x_tb.sv
LAYOUT_CHECKS := check-instances check-clock-tree check-vt-share check-utilization check-layers

.PHONY: checks check-layout $(LAYOUT_CHECKS) check-scan-shift check-reset-x check-reset-x-rtl check-reset-x-netlist check-tests compare-builds

checks: check-layout check-scan-shift check-reset-x
check-layout: $(LAYOUT_CHECKS)

# Run one layout script on CHECK_LAYOUT, keep its log and pass only on its own verdict
$(LAYOUT_CHECKS): check-%:
	@mkdir -p $(CHECKS_DIR)
	@echo "$@: $(CHECK_LAYOUT)"
	@CHECK_LAYOUT=$(CHECK_LAYOUT) CHECK_SPEF=$(CHECK_SPEF) CHECK_OUTPUT_DIR=$(CHECKS_DIR) $(LAYOUT_RUN) scripts/check_$(subst -,_,$*).tcl > $(CHECKS_DIR)/$*.log 2>&1; \
	status=$$?; grep "^check_" $(CHECKS_DIR)/$*.log; \
	[ $$status -eq 0 ] && grep -q "RESULT PASS" $(CHECKS_DIR)/$*.log

# Trace the chains in the netlist, then shift a pattern through all of them
check-scan-shift:
	@mkdir -p $(CHECKS_DIR)/scan
	@echo "$@: $(CHECK_NETLIST)"
	@python3 scripts/scan_shift_sim.py $(CHECK_NETLIST) $(CHECKS_DIR)/scan
	@$(call SIM_NETLIST_RUN,$(CHECKS_DIR)/scan/netlist.f,scan_shift_tb,tb/scan/scan_shift_tb.sv $(call SIM_INCLUDE,$(CHECKS_DIR)/scan)) \
	  > $(CHECKS_DIR)/scan/shift.log 2>&1; \
	status=$$?; grep "^scan_shift:" $(CHECKS_DIR)/scan/shift.log; \
	[ $$status -eq 0 ] && grep -q "RESULT PASS" $(CHECKS_DIR)/scan/shift.log

# Start the RTL and the netlist from unknown values and watch the control outputs after reset
check-reset-x: check-reset-x-rtl check-reset-x-netlist

check-reset-x-rtl:
	@mkdir -p $(CHECKS_DIR)/reset_x
	@echo "$@: RTL"
	@printf '%s\n' $(RESET_X_FILES) > $(CHECKS_DIR)/reset_x/rtl.f
	@$(call SIM_RUN,$(CHECKS_DIR)/reset_x/rtl.f,reset_x_tb,$(RESET_X_TB)) > $(CHECKS_DIR)/reset_x/rtl.log 2>&1; \
	status=$$?; grep "^reset_x:" $(CHECKS_DIR)/reset_x/rtl.log; \
	[ $$status -eq 0 ] && grep -q "RESULT PASS" $(CHECKS_DIR)/reset_x/rtl.log

check-reset-x-netlist:
	@mkdir -p $(CHECKS_DIR)/reset_x/netlist
	@echo "$@: $(CHECK_NETLIST)"
	@python3 scripts/scan_shift_sim.py --files-only $(CHECK_NETLIST) $(CHECKS_DIR)/reset_x/netlist
	@$(call SIM_NETLIST_RUN,$(CHECKS_DIR)/reset_x/netlist/netlist.f,reset_x_tb,$(RESET_X_TB)) > $(CHECKS_DIR)/reset_x/netlist.log 2>&1; \
	status=$$?; grep "^reset_x:" $(CHECKS_DIR)/reset_x/netlist.log; \
	[ $$status -eq 0 ] && grep -q "RESULT PASS" $(CHECKS_DIR)/reset_x/netlist.log

# Show every check failing on a bad input, and the build comparison on small builds
check-tests:
	status=0; bash tests/checks/run.sh || status=1; bash tests/compare/run.sh || status=1; \
	bash tests/macro_gates/run.sh || status=1; exit $$status

# The low-power revision's macros behind clock gates of their own, on the layout of LP_GATES_STAGE as it stands
LP_GATES_STAGE ?= final
LP_GATES_LOG = $(BUILD)/lp/h_checks/macro_clock_gates_$(LP_GATES_STAGE).log
.PHONY: lp-macro-gates
lp-macro-gates:
	@mkdir -p $(dir $(LP_GATES_LOG))
	@echo "$@: $(BUILD)/lp/$(LP_GATES_STAGE)/arcus_det.def"
	@CHECK_LAYOUT=$(BUILD)/lp/$(LP_GATES_STAGE)/arcus_det.def openroad -exit -no_init -threads 4 \
	  scripts/check_macro_clock_gates.tcl > $(LP_GATES_LOG) 2>&1; \
	status=$$?; grep "^check_" $(LP_GATES_LOG); \
	[ $$status -eq 0 ] && grep -q "^check_macro_clock_gates: PASS," $(LP_GATES_LOG)

# The released levels' layouts and views against another build of them in COMPARE_REF: DEF, LEF, Liberty,
# netlists and SDC byte for byte, SPEF and GDS but for the dates that their writers take from the clock
COMPARE_REF ?=
COMPARE_PATHS ?= flow/place/arcus_det.def flow/final/arcus_det.def flow/final/arcus_det.gds \
  r11/final/arcus_det.def r11/final/arcus_det.gds r11/eco/final/arcus_det.def r11/eco/final/arcus_det.gds \
  compact/final/arcus_det.def compact/final/arcus_det.gds fast/final/arcus_det.def fast/final/arcus_det.gds \
  r11/views r11/eco/views compact/views fast/views
compare-builds:
	@python3 scripts/compare_builds.py "$(COMPARE_REF)" $(BUILD) $(COMPARE_PATHS)
