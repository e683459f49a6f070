# GATE-LEVEL SIMULATION
# Cell models come from the slow-corner Liberty files, because the kit ships
# Verilog for RVT cells only and the netlists use LVT and SLVT. Clock gates
# get no model here, and checks/gate_sim.sh copies the project's own.
CHECK_DIR := build/checks
CELL_MODELS := $(CHECK_DIR)/cell_models.v
CELL_MODELER := gatesyn models

# The library list is set after this file is read, so it is named in the
# recipe and not as a prerequisite.
$(CELL_MODELS):
	@mkdir -p $(@D)
	$(CELL_MODELER) $(addprefix --lib ,$(filter-out $(ADDITIONAL_LIBS),$(SLOW_LIB_FILES))) -o $@ \
	  > $(CHECK_DIR)/cell_models.log 2>&1 || { tail -n 5 $(CHECK_DIR)/cell_models.log; exit 1; }

GATE_SIM := poppy sim --timescale 1ns/1ps -nospecify --threads 4 --cache $(CHECK_DIR)/poppy-cache
SCAN_SHIFT_ENV = SIMULATOR='$(GATE_SIM) --top scan_shift_tb' CELL_MODELS=$(CELL_MODELS)
XPROP_ENV = SIMULATOR='$(GATE_SIM) --top xprop_tb' CELL_MODELS=$(CELL_MODELS)

# EQUIVALENCE
# eqcheck refuses a path through a symbolic link and inputs in its own
# folder, so each run works in the resolved check folder with its inputs in
# in/ one level below.
EQUIV := eqcheck
EQUIV_REF := gatesyn ref
EQUIV_ROOT = $(shell mkdir -p $(CHECK_DIR) && cd $(CHECK_DIR) && pwd -P)
EQUIV_BUDGET_S := 600
EQUIV_THREADS := 4
EQUIV_STAGES = $(RESULTS_DIR)/1_synth_stages

# Both clocks are listed, so the pulse guard is off and crossings go
# unchecked. Out-of-range reads in the RTL are x, which any value may meet.
# The reference names its registers by number alone, so the search follows
# the stages that synthesis wrote beside the netlist. The job names no
# reset, so the proof holds from any power-up of the netlist.
empty :=
space := $(empty) $(empty)
comma := ,

define equiv_job
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$(DESIGN_NAME)'
verilog_design2_top: '$(DESIGN_NAME)'
liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(SLOW_LIB_FILES),'$(lib)'))]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['core_clk', 'reg_clk']
control_rule: off
$(1)
hints: ['in/stages']
budget_wall_s: $(EQUIV_BUDGET_S)
threads: $(EQUIV_THREADS)
report_json: report.json
log_file: eqcheck.log
endef
export equiv_final_job = $(call equiv_job,constants: {scan_en: 0})
export equiv_synth_job = $(call equiv_job,)

# equiv_check NAME: the check itself in its folder, which holds job.yaml and
# in/. Only exit 0 passes.
define equiv_check
@cd $(EQUIV_ROOT)/equiv_$(1) && start=$$(date +%s) && \
  { $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; } ; \
  grep -E 'Verdict|diagnosis' run.log | sed 's/^.*\] //'; \
  echo "$(1): exit $$status after $$(( $$(date +%s) - start )) s, log $(EQUIV_ROOT)/equiv_$(1)/run.log"; \
  exit $$status
endef

# equiv_run NAME NETLIST REF_OPTIONS FILTER: reference from the RTL, job
# file, copies of the netlist and the stages, and the check.
define equiv_run
@test -d $(EQUIV_STAGES) || { echo "no $(EQUIV_STAGES): synthesize again"; exit 1; }
@rm -rf $(EQUIV_ROOT)/equiv_$(1) && mkdir -p $(EQUIV_ROOT)/equiv_$(1)/in
$(EQUIV_REF) --top $(DESIGN_NAME) $(addprefix --lib ,$(SLOW_LIB_FILES)) $(3) \
  -o $(EQUIV_ROOT)/equiv_$(1)/in/ref.v --findings $(EQUIV_ROOT)/equiv_$(1)/in/ref.findings $(VERILOG_FILES) \
  > $(EQUIV_ROOT)/equiv_$(1)/ref.log 2>&1 || { tail -n 5 $(EQUIV_ROOT)/equiv_$(1)/ref.log; exit 1; }
@printf '%s\n' "$$equiv_$(1)_job" > $(EQUIV_ROOT)/equiv_$(1)/job.yaml
$(4) < $(2) > $(EQUIV_ROOT)/equiv_$(1)/in/net.v
cp -r $(EQUIV_STAGES) $(EQUIV_ROOT)/equiv_$(1)/in/stages
$(call equiv_check,$(1))
endef

# PAIRED NETLISTS
# A netlist after a functional ECO against the netlist that synthesis makes
# of the changed RTL. The registers are paired one to one by name, with all
# their pins equal, so the check looks for no relation between them and
# every x of the RTL has one value in both. Macros are compared at their
# pins. The boxes file is the reference's from the check of that synthesis.
define equiv_paired_job
input_paths:
  - ['in/golden.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$(DESIGN_NAME)'
verilog_design2_top: '$(DESIGN_NAME)'
liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(SLOW_LIB_FILES),'$(lib)'))]
registers: paired
coarse_cells: true
clock: ['core_clk', 'reg_clk']
control_rule: off
constants: {scan_en: 0}
budget_wall_s: $(EQUIV_BUDGET_S)
threads: $(EQUIV_THREADS)
report_json: report.json
log_file: eqcheck.log
trace_vcd: trace.vcd
endef
export equiv_paired_job

# equiv_paired_run NAME GOLDEN NETLIST BOXES: both netlists without scan_out,
# which the synthesized one ties low and the routed one drives from the
# chains.
define equiv_paired_run
@test -f $(4) || { echo "no $(4): check the synthesis against the RTL first"; exit 1; }
@rm -rf $(EQUIV_ROOT)/equiv_$(1) && mkdir -p $(EQUIV_ROOT)/equiv_$(1)/in
@printf '%s\n' "$$equiv_paired_job" > $(EQUIV_ROOT)/equiv_$(1)/job.yaml
$(DROP_SCAN_OUT) < $(2) > $(EQUIV_ROOT)/equiv_$(1)/in/golden.v
$(DROP_SCAN_OUT) < $(3) > $(EQUIV_ROOT)/equiv_$(1)/in/net.v
cp $(4) $(EQUIV_ROOT)/equiv_$(1)/in/ref.v.boxes
$(call equiv_check,$(1))
endef

# The routed netlist drives scan_out from the chains, which the RTL ties
# low, so the port is taken off the reference and off a copy of the netlist.
DROP_SCAN_OUT := perl -0777 -pe 's{\A(.*?module\s+\w+\s*\()(.*?)(\);)}{my ($$head, $$ports, $$tail) = ($$1, $$2, $$3); \
  $$head . join(",\n    ", grep { $$_ ne "scan_out" } map { s/^\s+|\s+$$//gr } split /,/, $$ports) . $$tail}se; \
  s/^\s*output\s+\[15:0\]\s+scan_out;/ wire [15:0] scan_out;/m'

EQUIV_FINAL_RUN = $(call equiv_run,final,$(RESULTS_DIR)/6_final.v,--remove-port scan_out,$(DROP_SCAN_OUT))
EQUIV_SYNTH_RUN = $(call equiv_run,synth,$(RESULTS_DIR)/1_synth.v,,cat)
EQUIV_ECO_RUN = $(call equiv_paired_run,eco,$(RESULTS_DIR)/1_synth.v,$(RESULTS_DIR)/6_final.v,$(EQUIV_ROOT)/equiv_synth/in/ref.v.boxes)
