# ============================================================================
# tools.mk : tool commands and recipes of the build
# ============================================================================

# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------
SYNTH := gatesyn
PNR   := laypnr
SIM   := poppy
EQUIV := eqcheck

# ----------------------------------------------------------------------------
# Kit views read by synthesis and the equivalence check
# ----------------------------------------------------------------------------
KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_LIBS    := $(foreach vt,RVT LVT SLVT,\
                 $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                 $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                 $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                 $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                 $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
               $(foreach macro,fakeram7_256x256 fakeram_256x128 fakeram7_64x256,$(KIT_LIB_DIR)/$(macro).lib)

# Cell models of the shift simulation
KIT_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTH_SCRIPT := tools/synth.tcl

# $(call synth_recipe,OUTPUT FOLDER,MODULES KEPT FOR A COUNT BY UNIT)
synth_recipe = { mkdir -p $(1)/logs && \
  BUILD_DIR=$(1) RTL_FILES="$(RTL_FILES)" SDC_FILE=constraints/func.sdc THREADS=$(THREADS) KEEP_UNITS="$(2)" \
  $(SYNTH) $(SYNTH_SCRIPT) > $(1)/logs/1_synth.log 2>&1 || { tail -30 $(1)/logs/1_synth.log; exit 1; }; }

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# $(call pnr_recipe,SCRIPT,LOG NAME,ENVIRONMENT)
ROUTER_SETTINGS := tools/router_settings.tcl
pnr_recipe = { $(3) ROUTER_SETTINGS=$(ROUTER_SETTINGS) $(PNR) -no_init -no_splash -threads $(THREADS) -exit $(1) > $(BUILD_DIR)/logs/$(2).log 2>&1 || \
  { tail -30 $(BUILD_DIR)/logs/$(2).log; exit 1; }; }

# $(call netlist_recipe,DATABASE,NETLIST)
netlist_recipe = { printf 'read_db %s\nwrite_verilog %s\n' $(1) $(2) > $(2).tcl && \
  $(call pnr_recipe,$(2).tcl,write_netlist); }

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
# $(call sim_recipe,FILE LIST,TOP,LOG)
sim_recipe = { $(SIM) sim -f $(1) --top $(2) --seed 1 > $(3) 2>&1 || { tail -30 $(3); exit 1; }; }

# The netlist runs from X without the cells' timing blocks. scripts/scan_shift
# writes the file list and testbench, fills in {files}, {top} and {log}, and
# reads back the samples of scan_out.
SCAN_SIM_THREADS := 4

# $(call scan_sim_recipe,NETLIST,WORK FOLDER)
scan_sim_recipe = scripts/scan_shift $(1) --work $(2) --cells $(KIT_CELL_MODELS) \
  --simulate '$(SIM) sim -f {files} --top {top} --seed 1 -nospecify --timescale 1ns/10ps \
  --threads $(SCAN_SIM_THREADS) --build-threads $(SCAN_SIM_THREADS) > {log} 2>&1'

# A four-state run that only returns the simulator's status, so that a run
# expected to fail can be inverted. The cell models are library files.
# $(call sim_check,FILE LIST,TOP,LOG,CELL MODELS,PLUSARGS)
sim_check = $(SIM) sim -f $(1) $(addprefix -v ,$(4)) --top $(2) --seed 1 $(5) > $(3) 2>&1

# Two-state run in which the registers of one module start at random values
# $(call sim_random,FILE LIST,TOP,LOG,CELL MODELS,MODULE,SEED,PLUSARGS)
sim_random = $(SIM) sim -f $(1) $(addprefix -v ,$(4)) --top $(2) --seed 1 \
  --two-state=random:$(6) --two-state-module $(5) $(7) > $(3) 2>&1

# ----------------------------------------------------------------------------
# Equivalence of a netlist with the RTL
# ----------------------------------------------------------------------------
# The checker refuses paths through links and inputs in its working folder,
# so it runs in the real build folder with its inputs one folder below. The
# scan outputs are taken off both designs, and scan_en is held at 0.
EQUIV_WALL_S := 900

# The top's scan outputs taken off a netlist's port list
# $(call scan_out_off,NETLIST,COPY)
scan_out_off = perl -0777 -pe 's{^(module\s+$(DESIGN)\s*\()([^;]*?)(\);)}{my ($$head, $$ports, $$tail) = ($$1, $$2, $$3); \
  $$ports =~ s/\s*\bscan_out\b\s*,?//; $$ports =~ s/,\s*$$//; "$$head$$ports$$tail"}me; \
  s/^(\s*)output\s+(\[15:0\]\s*)?scan_out;/$$1wire $$2scan_out;/m' $(1) > $(2)

# The block's clocks, resets, held scan enable and physical-only cells
pool_equiv_job = echo "clock: ['core_clk', 'ring_clk']"; echo "control_rule: off"; echo "constants: {scan_en: 0}"; \
  echo "reset: {core_rst_n: 0, ring_rst_n: 0}"; echo "reset_cycles: 8"; echo "ignored_cells: ['TAPCELL*', 'FILLER*', 'DECAP*']";

# $(call equiv_recipe,NETLIST)
define equiv_recipe
	@mkdir -p $(BUILD_DIR)/equiv $(BUILD_DIR)/logs
	@echo "equiv: reference of the RTL"
	@$(SYNTH) ref --top $(DESIGN) $(KIT_LIBS:%=--lib %) -o $(BUILD_DIR)/equiv/ref.v \
	  --findings $(BUILD_DIR)/equiv/ref.findings --remove-port scan_out $(RTL_FILES) \
	  > $(BUILD_DIR)/logs/equiv_ref.log 2>&1 || { tail -30 $(BUILD_DIR)/logs/equiv_ref.log; exit 1; }
	@$(call scan_out_off,$(1),$(BUILD_DIR)/equiv/net.v)
	@unknown=free; grep -q -E '^(x|undriven|full_case|parallel_case)\b' $(BUILD_DIR)/equiv/ref.findings && unknown=dont_care; \
	libraries=$$(printf "'%s', " $(KIT_LIBS)); \
	{ echo "input_paths:"; \
	  echo "  - ['equiv/ref.v', 'equiv/ref.v.boxes']"; \
	  echo "  - ['equiv/net.v', 'equiv/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN)'"; \
	  echo "verilog_design2_top: '$(DESIGN)'"; \
	  echo "liberty_files: [$${libraries%, }]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $$unknown"; \
	  echo "coarse_cells: true"; \
	  $(pool_equiv_job) \
	  echo "hints: ['synth_stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: 'equiv/report.json'"; \
	  echo "log_file: 'equiv/equiv.log'"; } > $(BUILD_DIR)/equiv/job.yaml
	@echo "equiv: $(1) against the RTL"
	@cd -P $(BUILD_DIR) && timeout $$(( $(EQUIV_WALL_S) + 120 )) $(EQUIV) --config equiv/job.yaml \
	  > logs/equiv.log 2>&1 || { tail -20 logs/equiv.log; exit 1; }
	@tail -3 $(BUILD_DIR)/logs/equiv.log
endef

# ----------------------------------------------------------------------------
# Equivalence of a layout netlist with the synthesized netlist
# ----------------------------------------------------------------------------
# The clock stage copies clock gates into the regions of their registers, and
# the checker finds no relation between the copies' registers and the RTL's
# within its budget. Against the synthesized netlist the registers pair by
# name, one to one, and the copies of a gate are allowed (cloned_gates),
# which the verdict line names. With the RTL against the synthesized netlist
# this closes the chain from the RTL to the layout.
# $(call netlist_equiv_recipe,GOLDEN NETLIST,CANDIDATE NETLIST)
define netlist_equiv_recipe
	@mkdir -p $(BUILD_DIR)/equiv_layout $(BUILD_DIR)/logs
	@$(call scan_out_off,$(1),$(BUILD_DIR)/equiv_layout/golden.v)
	@$(call scan_out_off,$(2),$(BUILD_DIR)/equiv_layout/candidate.v)
	@libraries=$$(printf "'%s', " $(KIT_LIBS)); \
	{ echo "input_paths:"; \
	  echo "  - ['equiv_layout/golden.v']"; \
	  echo "  - ['equiv_layout/candidate.v']"; \
	  echo "verilog_design1_top: '$(DESIGN)'"; \
	  echo "verilog_design2_top: '$(DESIGN)'"; \
	  echo "liberty_files: [$${libraries%, }]"; \
	  echo "mode: replace"; \
	  echo "registers: paired"; \
	  echo "cloned_gates: allow"; \
	  echo "golden_x: free"; \
	  $(pool_equiv_job) \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: 'equiv_layout/report.json'"; \
	  echo "log_file: 'equiv_layout/equiv.log'"; } > $(BUILD_DIR)/equiv_layout/job.yaml
	@echo "equiv: $(2) against $(1)"
	@cd -P $(BUILD_DIR) && timeout $$(( $(EQUIV_WALL_S) + 120 )) $(EQUIV) --config equiv_layout/job.yaml \
	  > logs/equiv_layout.log 2>&1 || { tail -20 logs/equiv_layout.log; exit 1; }
	@tail -3 $(BUILD_DIR)/logs/equiv_layout.log
endef

# ----------------------------------------------------------------------------
# Equivalence of a mutant's RTL with the RTL
# ----------------------------------------------------------------------------
# The mutant's copy of the RTL is synthesized by flags, with every register
# kept, and proved against a reference of the unchanged RTL on one unit. A
# behavioural model given as MODELS makes its macro logic in both designs, and
# that macro's Liberty view is then left out. Only exit code 0 passes.
MUTANT_EQUIV_WALL_S := 1500
MUTANT_DONT_USE     := DFFHQx4_ASAP7_75t_* SDF* DFFLQ* DFFASRHQN* *x1p*_ASAP7* *xp*_ASAP7*

mutant_libs  = $(filter-out $(foreach model,$(notdir $(basename $(1))),%/$(model).lib),$(KIT_LIBS))
mutant_space := $(subst ,, )
mutant_comma := ,
job_map      = {$(subst ;,$(mutant_comma)$(mutant_space),$(subst =,:$(mutant_space),$(subst $(mutant_space),;,$(strip $(1)))))}

# $(call mutant_equiv_recipe,WORK FOLDER,UNIT,PARAMETERS,MUTANT RTL,MODELS,CLOCKS,RESETS,HELD INPUTS)
# PARAMETERS, RESETS and HELD INPUTS are NAME=VALUE words.
define mutant_equiv_recipe
	@mkdir -p $(1)/equiv $(1)/logs
	@echo "mutant equiv: reference of the RTL, unit $(2)"
	@$(SYNTH) ref --top $(2) $(addprefix -G ,$(3)) $(addprefix --lib ,$(call mutant_libs,$(5))) \
	  -o $(1)/equiv/ref.v --findings $(1)/equiv/ref.findings $(if $(filter $(DESIGN),$(2)),--remove-port scan_out) \
	  $(RTL_FILES) $(5) > $(1)/logs/ref.log 2>&1 || { tail -30 $(1)/logs/ref.log; exit 1; }
	@echo "mutant equiv: synthesis of the mutant's RTL"
	@$(SYNTH) --top $(2) $(addprefix -G ,$(3)) $(addprefix --lib ,$(call mutant_libs,$(5))) \
	  --registers keep --same-polarity --mem-max-bits 40000 $(foreach cell,$(MUTANT_DONT_USE),--dont-use '$(cell)') \
	  --threads $(THREADS) --stages $(1)/stages -o $(1)/synth.v $(4) $(5) \
	  > $(1)/logs/synth.log 2>&1 || { tail -30 $(1)/logs/synth.log; exit 1; }
	@$(call scan_out_off,$(1)/synth.v,$(1)/equiv/net.v)
	@unknown=free; grep -q -E '^(x|undriven|full_case|parallel_case)\b' $(1)/equiv/ref.findings && unknown=dont_care; \
	libraries=$$(printf "'%s', " $(call mutant_libs,$(5))); \
	{ echo "input_paths:"; \
	  echo "  - ['equiv/ref.v', 'equiv/ref.v.boxes']"; \
	  echo "  - ['equiv/net.v', 'equiv/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(2)'"; \
	  echo "verilog_design2_top: '$(2)'"; \
	  echo "liberty_files: [$${libraries%, }]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $$unknown"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(mutant_space),$(mutant_comma) ,$(foreach clock,$(6),'$(clock)'))]"; \
	  $(if $(word 2,$(6)),echo "control_rule: off";) \
	  $(if $(8),echo "constants: $(call job_map,$(8))";) \
	  echo "reset: $(call job_map,$(7))"; \
	  echo "reset_cycles: 8"; \
	  echo "hints: ['stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(MUTANT_EQUIV_WALL_S)"; \
	  echo "report_json: 'equiv/report.json'"; \
	  echo "log_file: 'equiv/equiv.log'"; \
	  echo "trace_vcd: 'equiv/difference.vcd'"; } > $(1)/equiv/job.yaml
	@echo "mutant equiv: the mutant's netlist against the RTL"
	@cd -P $(1) && timeout $$(( $(MUTANT_EQUIV_WALL_S) + 120 )) $(EQUIV) --config equiv/job.yaml > logs/equiv.log 2>&1; \
	  status=$$?; grep -v 'search is at work' logs/equiv.log | tail -6; exit $$status
endef

# ----------------------------------------------------------------------------
# Equivalence of the RTL with the RTL of another commit
# ----------------------------------------------------------------------------
# The other commit's RTL is the reference, and the RTL under test is
# synthesized by flags with every register kept, as a mutant is. The SRAM
# macros stay boxes compared at their pins. The recipe writes the outcome to
# WORK FOLDER/verdict.txt as equivalent, different or undecided, and only
# exit code 0 passes: a time-out counts as undecided.
RTL_EQUIV_WALL_S := 1800

# $(call rtl_equiv_recipe,WORK FOLDER,UNIT,PARAMETERS,REFERENCE RTL,RTL,CLOCKS,RESETS,HELD INPUTS)
# PARAMETERS, RESETS and HELD INPUTS are NAME=VALUE words.
define rtl_equiv_recipe
	@mkdir -p $(1)/equiv $(1)/logs
	@rm -f $(1)/verdict.txt
	@echo "rtl equiv: reference, unit $(2)"
	@$(SYNTH) ref --top $(2) $(addprefix -G ,$(3)) $(addprefix --lib ,$(KIT_LIBS)) \
	  -o $(1)/equiv/ref.v --findings $(1)/equiv/ref.findings $(4) \
	  > $(1)/logs/ref.log 2>&1 || { tail -30 $(1)/logs/ref.log; exit 1; }
	@echo "rtl equiv: synthesis of the RTL under test"
	@$(SYNTH) --top $(2) $(addprefix -G ,$(3)) $(addprefix --lib ,$(KIT_LIBS)) \
	  --registers keep --same-polarity --mem-max-bits 40000 $(foreach cell,$(MUTANT_DONT_USE),--dont-use '$(cell)') \
	  --threads $(THREADS) --stages $(1)/stages -o $(1)/equiv/net.v $(5) \
	  > $(1)/logs/synth.log 2>&1 || { tail -30 $(1)/logs/synth.log; exit 1; }
	@unknown=free; grep -q -E '^(x|undriven|full_case|parallel_case)\b' $(1)/equiv/ref.findings && unknown=dont_care; \
	libraries=$$(printf "'%s', " $(KIT_LIBS)); \
	{ echo "input_paths:"; \
	  echo "  - ['equiv/ref.v', 'equiv/ref.v.boxes']"; \
	  echo "  - ['equiv/net.v', 'equiv/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(2)'"; \
	  echo "verilog_design2_top: '$(2)'"; \
	  echo "liberty_files: [$${libraries%, }]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $$unknown"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(mutant_space),$(mutant_comma) ,$(foreach clock,$(6),'$(clock)'))]"; \
	  $(if $(word 2,$(6)),echo "control_rule: off";) \
	  $(if $(8),echo "constants: $(call job_map,$(8))";) \
	  echo "reset: $(call job_map,$(7))"; \
	  echo "reset_cycles: 8"; \
	  echo "hints: ['stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(RTL_EQUIV_WALL_S)"; \
	  echo "report_json: 'equiv/report.json'"; \
	  echo "log_file: 'equiv/equiv.log'"; \
	  echo "trace_vcd: 'equiv/difference.vcd'"; } > $(1)/equiv/job.yaml
	@echo "rtl equiv: the RTL under test against the reference"
	@cd -P $(1) && start=$$(date +%s) && \
	  timeout $$(( $(RTL_EQUIV_WALL_S) + 120 )) $(EQUIV) --config equiv/job.yaml > logs/equiv.log 2>&1; \
	  status=$$?; grep -v 'search is at work' logs/equiv.log | tail -6; \
	  case $$status in 0) verdict=equivalent;; 1) verdict=different;; *) verdict=undecided;; esac; \
	  echo "$$verdict" > verdict.txt; \
	  echo "rtl equiv: $$verdict (exit $$status) in $$(( $$(date +%s) - start )) s"; exit $$status
endef

# ----------------------------------------------------------------------------
# Four-state run of a layout netlist
# ----------------------------------------------------------------------------
# The netlist runs from X without the cells' timing blocks, with the cell
# models that scripts/gate_models writes from the kit's.
# $(call gate_sim_check,FILE LIST,TOP,LOG,PLUSARGS)
gate_sim_check = $(SIM) sim -f $(1) --top $(2) --seed 1 -nospecify --timescale 1ns/10ps \
  --threads $(THREADS) --build-threads $(THREADS) $(4) > $(3) 2>&1
