# Equivalence command line for the timing ECO

# A netlist of the ECO (ECO_CANDIDATE) against the base's final netlist (ECO_GOLDEN), both from the layout tool,
# in ECO_EQUIV_DIR. A timing ECO keeps every register under its name, so the job pairs them one to one (mode
# strict), scan included. The checker refuses links and inputs in its own folder, so it runs in the real folder
# on in/, and only exit code 0 is a pass.
define ECO_EQUIV_RUN
rm -rf $(ECO_EQUIV_DIR) && mkdir -p $(ECO_EQUIV_DIR)/in
cp $(ECO_GOLDEN) $(ECO_EQUIV_DIR)/in/golden.v
cp $(ECO_CANDIDATE) $(ECO_EQUIV_DIR)/in/candidate.v
python3 -c 'import sys; print(open(sys.argv[1]).read().replace("@LIBS@", ", ".join(repr(l) for l in sys.argv[2:])), end="")' \
  tools/eco_equiv.yaml.in $(EQUIV_LIBS) > $(ECO_EQUIV_DIR)/job.yaml
cd $$(realpath $(ECO_EQUIV_DIR)) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$?; \
  grep -h "Verdict" eqcheck.log run.log | head -1; echo "equivalence: exit $$status"; [ $$status -eq 0 ]
endef
