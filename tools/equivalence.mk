# ==============================================================================
# equivalence.mk   Equivalence of the last netlist with the RTL
# ==============================================================================

EQUIV_TOOL    = eqcheck
CHECK_DIR    ?= $(BUILD_DIR)/checks
EQUIV_DIR    := $(CHECK_DIR)/equiv
EQUIV_LIBS   := $(foreach vt,RVT LVT SLVT, \
                  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
                $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
EQUIV_THREADS = 4
EQUIV_BUDGET  = 1200
comma        := ,

.PHONY: equiv

# ------------------------------------------------------------------------------
# Reference
# ------------------------------------------------------------------------------

# The RTL ties scan_out low, so the reference leaves it out, as does the
# netlist copy of checks.mk
$(EQUIV_DIR)/in/ref.v: $(RTL_FILES)
	@mkdir -p $(EQUIV_DIR)/in
	$(SYNTH_TOOL) ref --top genzano_dve \
	  --lib $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
	  --lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
	  --remove-port scan_out --findings $(EQUIV_DIR)/in/ref.findings -o $@ $(RTL_FILES) \
	  > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }

# The stages that synthesis writes beside its netlist guide the search. Without
# them the search ended after 13 minutes without pairing the registers.
$(EQUIV_DIR)/in/stages: $(SYNTH_NETLIST)
	@test -f $(SYNTH_DIR)/stages/hints.lec || \
	  { echo "equiv: synthesis wrote no stages to $(SYNTH_DIR)/stages" >&2; exit 1; }
	rm -rf $@
	@mkdir -p $(EQUIV_DIR)/in
	cp -r $(SYNTH_DIR)/stages $@

# ------------------------------------------------------------------------------
# Job
# ------------------------------------------------------------------------------

# Both clocks are listed and their crossings go unchecked (control_rule off).
# Functional mode holds scan_en low, which takes the chains out of the logic.
define EQUIV_JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: 'genzano_dve'
verilog_design2_top: 'genzano_dve'
liberty_files: [$(subst ' ','$(comma) ',$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk', 'hclk']
control_rule: off
constants: {scan_en: 0}
threads: $(EQUIV_THREADS)
budget_wall_s: $(EQUIV_BUDGET)
hints: ['in/stages']
report_json: report.json
log_file: eqcheck.log
endef

$(EQUIV_DIR):
	mkdir -p $@

$(EQUIV_DIR)/job.yaml: tools/equivalence.mk | $(EQUIV_DIR)
	$(file >$@,$(EQUIV_JOB))

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

# eqcheck refuses a path through a link and inputs in its own folder, so it
# runs in the real folder with the inputs one level below
equiv: $(EQUIV_DIR)/job.yaml $(EQUIV_DIR)/in/ref.v $(EQUIV_DIR)/in/netlist.v $(EQUIV_DIR)/in/stages
	@cd $$(realpath $(EQUIV_DIR)) && rm -rf eqcheck.work.* && start=$$(date +%s); \
	  $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -E 'Verdict|diagnosis' run.log | cut -c1-400; \
	  echo "equiv: exit $$status after $$(( $$(date +%s) - start )) s"; \
	  exit $$status
