# Equivalence check of a netlist against the RTL, included by flow/checks.mk

# $(call equivalence_check,TOP,NETLIST,FOLDER,RTL_FILES,LIBS,CLOCKS,REMOVED_PORTS,CONSTANTS)
# eqcheck refuses a path through a symbolic link and inputs in its own working
# folder, so it runs in the real folder with the reference and netlist in in/.
EQUIV_BUDGET_S ?= 150
define equivalence_check
	rm -rf $(3)
	mkdir -p $(3)/in
	$(SYNTHESIS_EXE) ref --top $(1) $(addprefix --lib ,$(5)) $(addprefix --remove-port ,$(7)) --threads $(TOOL_THREADS) \
	  -o $(3)/in/ref.v --findings $(3)/in/findings.txt $(abspath $(4)) > $(3)/ref.log 2>&1 || { tail -20 $(3)/ref.log; exit 1; }
	$(PYTHON) $(TOOLS_DIR)/equiv_job.py --top $(1) --netlist $(2) --folder $(3) $(addprefix --remove-port ,$(7)) \
	  $(addprefix --lib ,$(5)) $(addprefix --clock ,$(6)) $(addprefix --constant ,$(8)) \
	  --threads $(TOOL_THREADS) --budget $(EQUIV_BUDGET_S)
	cd $$(realpath $(3)) && { status=0; timeout $$(( $(EQUIV_BUDGET_S) + 60 )) $(EQUIVALENCE_EXE) --config job.yaml > run.log 2>&1 \
	  || status=$$?; grep -h "Verdict" run.log | tail -1 || true; \
	  if [ $$status -ne 0 ]; then echo "equivalence of $(1): FAIL (exit $$status, see $(3)/run.log)"; exit 1; fi; }
	echo "equivalence of $(1): PASS"
endef
