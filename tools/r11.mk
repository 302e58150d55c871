# Tool commands for revision 1.1's functional ECO

# Synthesis of the patch alone: output folder, top module, target period, then the patch sources
R11_PATCH_SYNTH_RUN = $(SYNTH_TOOL) tools/synth_patch.tcl

# Equivalence of the ECO's netlist (R11_EQUIV_NETLIST) with the patched RTL, in R11_EQUIV_DIR, as the base's:
# scan held off and the scan outputs removed. The checker refuses links and inputs in its own folder, so it runs
# in the real folder on in/, and only exit code 0 is a pass.
define R11_EQUIV_RUN
rm -rf $(R11_EQUIV_DIR) && mkdir -p $(R11_EQUIV_DIR)/in
$(SYNTH_TOOL) ref --top arcus_det $(addprefix --lib ,$(EQUIV_LIBS)) \
  --remove-port scan_out --remove-port scan_lite_out \
  --findings $(R11_EQUIV_DIR)/in/findings.txt -o $(R11_EQUIV_DIR)/in/ref.v $(R11_RTL) > $(R11_EQUIV_DIR)/ref.log 2>&1 \
  || (tail $(R11_EQUIV_DIR)/ref.log; exit 1)
python3 scripts/drop_ports.py scan_out scan_lite_out < $(R11_EQUIV_NETLIST) > $(R11_EQUIV_DIR)/in/net.v
cp -r $(R11_EQUIV_STAGES) $(R11_EQUIV_DIR)/in/stages
python3 -c 'import sys; print(open(sys.argv[1]).read().replace("@LIBS@", ", ".join(repr(l) for l in sys.argv[2:])), end="")' \
  tools/eqcheck.yaml.in $(EQUIV_LIBS) > $(R11_EQUIV_DIR)/job.yaml
cd $$(realpath $(R11_EQUIV_DIR)) && start=$$(date +%s); $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$?; \
  grep -h "Verdict" eqcheck.log run.log | head -1; \
  echo "r11_equivalence: exit $$status after $$(( $$(date +%s) - start )) s"; [ $$status -eq 0 ]
endef
