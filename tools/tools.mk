# Tool commands for the Makefile

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
EQUIV_TOOL := eqcheck
SIM_TOOL := poppy

# Synthesis: output folder, constraints, then the RTL files
SYNTH_RUN = $(SYNTH_TOOL) tools/synth.tcl

# Layout stages: one script each, run from the project root, with the tool's own additions in hooks/
LAYOUT_HOOK_FILES = $(sort $(wildcard tools/hooks/*.tcl))
LAYOUT_RUN = LAYOUT_HOOKS=tools/hooks $(LAYOUT_TOOL) -exit

# Equivalence: the placed netlist against the RTL, scan held off and the scan outputs removed.
# The checker refuses links and inputs in its own folder, so it runs in the real folder on in/.
EQUIV_LIBS = $(foreach vt,LVT RVT SLVT,$(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))) \
  $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

EQUIV_INPUTS := tools/eqcheck.yaml.in

define EQUIV_RUN
rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
$(SYNTH_TOOL) ref --top arcus_det $(addprefix --lib ,$(EQUIV_LIBS)) \
  --remove-port scan_out --remove-port scan_lite_out \
  --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(RTL)
python3 scripts/drop_ports.py scan_out scan_lite_out < $(EQUIV_NETLIST) > $(EQUIV_DIR)/in/net.v
cp -r $(EQUIV_STAGES) $(EQUIV_DIR)/in/stages
python3 -c 'import sys; print(open(sys.argv[1]).read().replace("@LIBS@", ", ".join(repr(l) for l in sys.argv[2:])), end="")' \
  tools/eqcheck.yaml.in $(EQUIV_LIBS) > $(EQUIV_DIR)/job.yaml
cd $$(realpath $(EQUIV_DIR)) && $(EQUIV_TOOL) --config job.yaml
endef

include tools/sim.mk
