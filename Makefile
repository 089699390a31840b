# ============================================================================
# Makefile : ldpc_pool from RTL to sign-off
# ============================================================================

DESIGN    := ldpc_pool
BUILD_DIR := build/$(DESIGN)
THREADS   ?= 8
export BUILD_DIR THREADS

include tools/tools.mk

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# DESIGN_FILE names the patched copy's design file in the ECO's own steps
DESIGN_FILE ?= design.json

ifneq ($(wildcard $(DESIGN_FILE)),)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')
ifeq ($(RTL_FILES),)
$(error $(DESIGN_FILE) lists no RTL files)
endif
else
RTL_FILES := rtl/ldpc_pkg.sv rtl/ldpc_code_pkg.sv \
             $(filter-out rtl/ldpc_pkg.sv rtl/ldpc_code_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif

SDC_FILES     := $(sort $(wildcard constraints/*.sdc))
FLOW_SETTINGS := flow/settings.tcl
UNITS         := xbar bank_pair ldpc_decoder check_store soft_read out_unit pool_sched regfile ring_node

# ----------------------------------------------------------------------------
# Stages redone on content
# ----------------------------------------------------------------------------
# A stage runs when the SHA-256 of its inputs differs from the list kept in
# BUILD_DIR/NAME.inputs, or when one of its outputs is missing. The list is
# written only after the stage succeeds.
#
# $(call stage,NAME,INPUTS,OUTPUTS,COMMAND)
define stage
	@mkdir -p $(BUILD_DIR)/logs
	@sha256sum $(2) > $(BUILD_DIR)/$(1).inputs.new
	@if cmp -s $(BUILD_DIR)/$(1).inputs.new $(BUILD_DIR)/$(1).inputs && ls $(3) > /dev/null 2>&1; then \
	  rm $(BUILD_DIR)/$(1).inputs.new; \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(BUILD_DIR)/$(1).inputs; \
	  echo "$(1): running"; \
	  $(4) && mv $(BUILD_DIR)/$(1).inputs.new $(BUILD_DIR)/$(1).inputs; \
	fi
endef

# $(call layout_stage,NAME,PREVIOUS,MORE INPUTS,MORE OUTPUTS,ENVIRONMENT)
layout_stage = $(call stage,$(1),$(BUILD_DIR)/$(2) $(SDC_FILES) $(FLOW_SETTINGS) flow/$(1).tcl $(3) tools/tools.mk $(ROUTER_SETTINGS),\
  $(BUILD_DIR)/$(1).odb $(BUILD_DIR)/$(1).def $(4),$(call pnr_recipe,flow/$(1).tcl,$(1),$(5)))

# ----------------------------------------------------------------------------
# Flow
# ----------------------------------------------------------------------------
.PHONY: synth floorplan pdn place cts route final finish views eco close

synth:
	$(call stage,1_synth,$(RTL_FILES) $(wildcard $(DESIGN_FILE)) $(SDC_FILES) $(SYNTH_SCRIPT) tools/tools.mk,\
	  $(BUILD_DIR)/1_synth.v,$(call synth_recipe,$(BUILD_DIR),))

floorplan: synth
	$(call layout_stage,2_floorplan,1_synth.v)

pdn: floorplan
	$(call layout_stage,3_pdn,2_floorplan.odb)

place: pdn
	$(call layout_stage,4_place,3_pdn.odb,flow/scan.tcl flow/clock_structure.tcl)

cts: place
	$(call layout_stage,5_cts,4_place.odb,flow/scan.tcl flow/clock_structure.tcl)

route: cts
	$(call layout_stage,6_route,5_cts.odb)

# An ECO is a file of edits in eco/ applied to the routed database as stage
# 6_eco, and runs only where that file exists. Finishing then starts from it.
ECO_EDITS := eco/edits.tcl
ECO       := $(if $(wildcard $(ECO_EDITS)),eco)
ROUTED    := $(if $(ECO),6_eco,6_route)

eco: route
	$(call layout_stage,6_eco,6_route.odb,$(ECO_EDITS) flow/eco_steps.tcl flow/clock_structure.tcl,,ECO_EDITS=$(ECO_EDITS))

# The finishing stage also writes the final netlist, LEF, SPEF and GDS.
FINAL_FILES := $(BUILD_DIR)/7_finish.v $(BUILD_DIR)/$(DESIGN).lef $(BUILD_DIR)/$(DESIGN).spef $(BUILD_DIR)/$(DESIGN).gds

# Timing is repaired once more on the extracted routed result, and
# finishing starts from that.
close: route $(ECO)
	$(call layout_stage,6_close,$(ROUTED).odb,flow/eco_steps.tcl,,CLOSE_FROM=$(ROUTED))

final: close
	$(call layout_stage,7_finish,6_close.odb,flow/gds_merge.py,$(FINAL_FILES),FINISH_FROM=6_close)

finish: views

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# Each corner runs in sessions of its own, the three corners side by side.
# The timing view takes the functional constraints without driving cells.
# Each mode's hand-off SDC is written from its constraints with the clocks
# propagated and the port budgets as numbers at that corner. The pin table
# comes from the final database.
VIEW_CORNERS  := slow typ fast
HANDOFF_MODES := func shift
HANDOFF_SDCS  := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEW_CORNERS),$(BUILD_DIR)/$(DESIGN)_$(mode)_$(corner).sdc))
VIEW_FILES    := $(foreach corner,$(VIEW_CORNERS),$(BUILD_DIR)/$(DESIGN)_$(corner).lib) $(HANDOFF_SDCS) \
                 $(BUILD_DIR)/$(DESIGN)_pins.txt
VIEW_INPUTS   := $(BUILD_DIR)/7_finish.odb $(BUILD_DIR)/$(DESIGN).spef $(SDC_FILES) $(FLOW_SETTINGS) \
                 flow/7_views.tcl flow/7_sdc.tcl scripts/pin_order.tcl tools/tools.mk

# $(call view_corner,CORNER)
view_corner = $(call pnr_recipe,flow/7_views.tcl,7_views_$(1),VIEW_CORNER=$(1) VIEW_SDC=constraints/func.sdc) && \
  $(foreach mode,$(HANDOFF_MODES),$(call pnr_recipe,flow/7_sdc.tcl,7_sdc_$(mode)_$(1),\
    SDC_MODE=$(mode) VIEW_CORNER=$(1) SDC_OUTPUT=$(BUILD_DIR)/$(DESIGN)_$(mode)_$(1).sdc) &&) true

views_recipe = { pids=""; \
  $(foreach corner,$(VIEW_CORNERS),( $(call view_corner,$(corner)) ) & pids="$$pids $$!";) \
  status=0; for pid in $$pids; do wait $$pid || status=1; done; \
  test $$status = 0 || exit 1; \
  for corner in $(VIEW_CORNERS); do \
    grep -h '^worst slack' $(BUILD_DIR)/logs/7_views_$$corner.log | sed -e "s/^/$$corner: /"; \
  done; \
  $(call pnr_recipe,scripts/pin_order.tcl,pin_order_views,PIN_LAYOUT=$(BUILD_DIR)/7_finish.odb PIN_TABLE=$(BUILD_DIR)/$(DESIGN)_pins.txt); }

views: final
	$(call stage,7_views,$(VIEW_INPUTS),$(VIEW_FILES),$(views_recipe))

# The same views of a final database that is already built
views-only:
	$(call stage,7_views,$(VIEW_INPUTS),$(VIEW_FILES),$(views_recipe))

# ----------------------------------------------------------------------------
# Functional ECO
# ----------------------------------------------------------------------------
# A functional change to a finished layout comes as patches in eco/ (rtl.patch,
# and tb.patch for the bench) with the list of changed registers in
# eco/registers.txt. The patches change a copy of the RTL and of the bench
# under build/eco, whose design file names the patched files. The copy is
# synthesized in its own folder, and stage 8_eco takes the changed registers'
# cones from that netlist into the final database of this build. Release
# 1.2's counter clear was the last such change; it is now in the RTL, and
# eco/ holds no patch, so these targets stop with a message until the next
# change brings one.
ECO_COPY       := build/eco
ECO_BUILD_DIR  := build/$(DESIGN)_eco
ECO_DESIGN     := $(ECO_COPY)/design.json
ECO_PATCHES    := $(wildcard eco/rtl.patch eco/tb.patch)
ECO_BENCH_RUNS :=
ECO_SUBMAKE    := $(MAKE) --no-print-directory BUILD_DIR=$(ECO_BUILD_DIR) DESIGN_FILE=$(ECO_DESIGN) VIEWS_TARGET=views-only

.PHONY: eco-sources eco-synth eco-layout eco-finish eco-views eco-stage eco-final eco-equiv eco-except eco-except-bad

eco-sources:
	@test -n "$(ECO_PATCHES)" || { echo "eco-sources: eco/ holds no functional change (rtl.patch, tb.patch)"; exit 1; }
	@rm -rf $(ECO_COPY) && mkdir -p $(ECO_COPY)
	@cp -r rtl tb $(ECO_COPY)/
	@for patch in $(ECO_PATCHES); do \
	  patch --quiet --batch --no-backup-if-mismatch -p0 -d $(ECO_COPY) < $$patch || { echo "eco-sources: $$patch does not apply"; exit 1; }; \
	done
	python3 scripts/eco_design.py design.json $(ECO_COPY) $(addprefix --run ,$(ECO_BENCH_RUNS)) > $(ECO_DESIGN)

eco-synth: eco-sources
	@$(ECO_SUBMAKE) synth

# The ECO stage and its finishing run in the ECO's folder, from the final
# database in BASE_BUILD_DIR.
eco-layout: final eco-synth
	@$(ECO_SUBMAKE) eco-stage BASE_BUILD_DIR=$(BUILD_DIR)

eco-finish: eco-layout
	@$(ECO_SUBMAKE) eco-final

eco-views: eco-finish
	@$(ECO_SUBMAKE) views-only

ECO_REGISTERS := eco/registers.txt
KIT_LEF_DIR   := $(FLOW_HOME)/platforms/asap7/lef
KIT_LEFS      := $(foreach vt,R L SL,$(KIT_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                 $(foreach macro,fakeram7_256x256 fakeram_256x128 fakeram7_64x256,$(KIT_LEF_DIR)/$(macro).lef)

eco-stage:
	@test -n "$(BASE_BUILD_DIR)" || { echo "eco-stage: no BASE_BUILD_DIR"; exit 1; }
	@mkdir -p $(BUILD_DIR)/logs
	python3 scripts/eco_cones.py $(BUILD_DIR)/1_synth.v $(ECO_REGISTERS) $(KIT_LEFS) --start $(BASE_BUILD_DIR)/7_finish.v \
	  --tcl $(BUILD_DIR)/eco_cones.tcl --report $(BUILD_DIR)/eco_cones.txt
	@cat $(BUILD_DIR)/eco_cones.txt
	$(call stage,8_eco,$(BASE_BUILD_DIR)/7_finish.odb $(BUILD_DIR)/eco_cones.tcl $(SDC_FILES) $(FLOW_SETTINGS) flow/8_eco.tcl flow/eco_steps.tcl \
	  tools/tools.mk $(ROUTER_SETTINGS),$(BUILD_DIR)/8_eco.odb $(BUILD_DIR)/8_eco.def,\
	  $(call pnr_recipe,flow/8_eco.tcl,8_eco,ECO_START=$(BASE_BUILD_DIR)/7_finish.odb ECO_CONES=$(BUILD_DIR)/eco_cones.tcl))

eco-final:
	$(call stage,7_finish,$(BUILD_DIR)/8_eco.odb $(SDC_FILES) $(FLOW_SETTINGS) flow/7_finish.tcl flow/gds_merge.py \
	  tools/tools.mk $(ROUTER_SETTINGS),$(BUILD_DIR)/7_finish.odb $(BUILD_DIR)/7_finish.def $(FINAL_FILES),\
	  $(call pnr_recipe,flow/7_finish.tcl,7_finish,FINISH_FROM=8_eco))

# The committed [frozen] exceptions name exactly the cells that this build's
# ECO stage removed. The check must fail on a list with one cell left out.
ECO_EXCEPT := signoff/$(DESIGN)_eco.removed.toml

eco-except: eco-layout
	python3 scripts/eco_except.py $(ECO_BUILD_DIR)/eco_removed.txt $(ECO_EXCEPT) --check

eco-except-bad: eco-layout
	@mkdir -p $(ECO_BUILD_DIR)/bad
	sed -e '1d' $(ECO_BUILD_DIR)/eco_removed.txt > $(ECO_BUILD_DIR)/bad/eco_removed.txt
	! python3 scripts/eco_except.py $(ECO_BUILD_DIR)/bad/eco_removed.txt $(ECO_EXCEPT) --check

# Equivalence of the ECO's final netlist with the patched RTL
eco-equiv: eco-finish
	@$(ECO_SUBMAKE) equiv

# ----------------------------------------------------------------------------
# Project checks
# ----------------------------------------------------------------------------
.PHONY: clear-arms check-clear check-clear-bad check-clear-unit check-clear-unit-bad
.PHONY: units check-slvt check-floorplan check-pin-order check-views check-views-faults check-scripts clock-report scan-enable \
        equiv check-scan check-scan-faults check-reset-state check-reset-state-short check-reset-random

# Count by unit from a second synthesis that keeps every unit as a module.
units:
	$(call stage,units,$(RTL_FILES) $(wildcard $(DESIGN_FILE)) $(SDC_FILES) $(SYNTH_SCRIPT) tools/tools.mk,\
	  $(BUILD_DIR)/units/1_synth.v,$(call synth_recipe,$(BUILD_DIR)/units,$(UNITS)))
	python3 scripts/unit_counts.py $(BUILD_DIR)/units/1_synth.v > $(BUILD_DIR)/units/unit_counts.txt
	@cat $(BUILD_DIR)/units/unit_counts.txt
	python3 scripts/unit_counts.py $(BUILD_DIR)/1_synth.v > $(BUILD_DIR)/units/unit_flops.txt

# Both checks take the last placed design, and the SLVT share falls back on
# the netlist before placement.
LAST_DEF := $(lastword $(wildcard $(foreach stage,4_place 5_cts 6_route 6_eco 6_close 7_finish,$(BUILD_DIR)/$(stage).def)))

check-slvt:
	python3 scripts/slvt_share.py $(or $(LAST_DEF),$(BUILD_DIR)/1_synth.v)

check-floorplan:
	scripts/check_floorplan $(or $(LAST_DEF),$(BUILD_DIR)/4_place.def)

# North and west pin order of the final routed database, or of the layout
# given as PIN_LAYOUT (a database or a DEF)
PIN_LAYOUT ?= $(BUILD_DIR)/7_finish.odb

check-pin-order:
	@mkdir -p $(BUILD_DIR)/reports $(BUILD_DIR)/logs
	@$(call pnr_recipe,scripts/pin_order.tcl,pin_order,PIN_LAYOUT=$(PIN_LAYOUT) PIN_TABLE=$(BUILD_DIR)/reports/pin_order.txt)
	@grep -E '^(ok|FAIL|pin_order)' $(BUILD_DIR)/logs/pin_order.log

# Each hand-off view read back once: the LEF and the pin table against the
# final DEF, each mode's hand-off SDC alone in a fresh session against the
# mode's constraints on the flat block, and each timing view as one cell
# against the flat block, both under the functional hand-off SDC.
VIEWS_TARGET ?= views

check-views: $(VIEWS_TARGET)
	@mkdir -p $(BUILD_DIR)/readback
	BUILD_DIR=$(BUILD_DIR) openroad -no_init -no_splash -exit scripts/view_abstract.tcl > $(BUILD_DIR)/readback/abstract.log 2>&1 || \
	  { grep -E '^(FAIL|view_abstract)' $(BUILD_DIR)/readback/abstract.log; tail -5 $(BUILD_DIR)/readback/abstract.log; exit 1; }
	@grep -E '^(ok|note|FAIL|view_abstract)' $(BUILD_DIR)/readback/abstract.log
	@for corner in $(VIEW_CORNERS); do \
	  for step in flat shift; do \
	    $(call pnr_recipe,scripts/view_timing.tcl,view_$${step}_$$corner,VIEW_CORNER=$$corner VIEW_STEP=$$step) || exit 1; \
	  done; \
	  for mode in $(HANDOFF_MODES); do \
	    $(call pnr_recipe,scripts/view_timing.tcl,view_handoff_$${mode}_$$corner,VIEW_CORNER=$$corner VIEW_STEP=handoff VIEW_MODE=$$mode) || exit 1; \
	  done; \
	  $(call pnr_recipe,scripts/view_timing.tcl,view_model_$$corner,VIEW_CORNER=$$corner VIEW_STEP=model) || exit 1; \
	  cat $(BUILD_DIR)/readback/shift_$$corner.txt $(BUILD_DIR)/readback/compare_$$corner.txt \
	    $(foreach mode,$(HANDOFF_MODES),$(BUILD_DIR)/readback/handoff_compare_$(mode)_$$corner.txt); \
	done

# The read-back must fail on a LEF with a pin moved and the M3 obstruction
# dropped, on a pin table with two rows swapped, on the fast timing view
# given as the slow one, and on a hand-off SDC written as the mode file with
# the common file in place of its source line, whose clocks stay ideal and
# whose budgets count from the clock edge when no global of the flow is set.
check-views-faults: check-views
	@mkdir -p $(BUILD_DIR)/bad
	scripts/view_fault lef $(BUILD_DIR)/$(DESIGN).lef 'rd_tdata[0]' M3 > $(BUILD_DIR)/bad/moved_pin.lef
	scripts/view_fault table $(BUILD_DIR)/$(DESIGN)_pins.txt 'desc_data[63]' 'dec_tdata[0]' > $(BUILD_DIR)/bad/swapped_rows.txt
	! BUILD_DIR=$(BUILD_DIR) VIEW_LEF=$(BUILD_DIR)/bad/moved_pin.lef VIEW_PINS=$(BUILD_DIR)/bad/swapped_rows.txt \
	  openroad -no_init -no_splash -exit scripts/view_abstract.tcl > $(BUILD_DIR)/bad/abstract.log 2>&1
	grep -F 'FAIL rd_tdata[0] has 1 shapes in the DEF and 1 in the LEF, and the LEF lacks' $(BUILD_DIR)/bad/abstract.log
	grep -F 'FAIL DEF shapes on M3' $(BUILD_DIR)/bad/abstract.log
	grep -F 'FAIL desc_data[63] is' $(BUILD_DIR)/bad/abstract.log
	! ( $(call pnr_recipe,scripts/view_timing.tcl,view_model_given,VIEW_CORNER=slow VIEW_STEP=model VIEW_LIB=$(BUILD_DIR)/$(DESIGN)_fast.lib) ) > /dev/null
	grep -c '^FAIL' $(BUILD_DIR)/logs/view_model_given.log
	sed -e '/^source .*common.sdc/{r constraints/common.sdc' -e 'd;}' constraints/func.sdc > $(BUILD_DIR)/bad/inline_func.sdc
	! ( $(call pnr_recipe,scripts/view_timing.tcl,view_handoff_given,VIEW_CORNER=slow VIEW_STEP=handoff VIEW_MODE=func \
	  VIEW_HANDOFF=$(BUILD_DIR)/bad/inline_func.sdc) ) > /dev/null
	grep -F 'FAIL inline_func.sdc line' $(BUILD_DIR)/logs/view_handoff_given.log
	grep -c '^FAIL setup of' $(BUILD_DIR)/logs/view_handoff_given.log

# Each project check must fail on a bad input: a netlist with every cell
# turned to SLVT, and one with a cell that no library has, a route log with
# negative slack, and layouts with two north pins swapped and with pins on
# the wrong layer and edge.
check-scripts: synth
	@mkdir -p $(BUILD_DIR)/bad
	sed -e 's/_ASAP7_75t_[LR] /_ASAP7_75t_SL /' $(BUILD_DIR)/1_synth.v > $(BUILD_DIR)/bad/all_slvt.v
	! python3 scripts/slvt_share.py $(BUILD_DIR)/bad/all_slvt.v
	sed -e '0,/INVx1_ASAP7_75t_R /s//INVx9_ASAP7_75t_R /' $(BUILD_DIR)/1_synth.v > $(BUILD_DIR)/bad/unknown_cell.v
	! python3 scripts/unit_counts.py $(BUILD_DIR)/bad/unknown_cell.v
	printf 'worst slack max -12.5\nworst slack min 3.0\n' > $(BUILD_DIR)/bad/route.log
	! scripts/route_slack $(BUILD_DIR)/bad/route.log $(BUILD_DIR)/bad/no_pending
	@test -n "$(LAST_DEF)" || { echo "check-scripts: no placed or routed DEF for the pin order"; exit 1; }
	scripts/pin_fault $(LAST_DEF) --swap 'desc_data[63]' 'dec_tdata[0]' > $(BUILD_DIR)/bad/swapped_pins.def
	! ( $(call pnr_recipe,scripts/pin_order.tcl,pin_order_swapped,PIN_LAYOUT=$(BUILD_DIR)/bad/swapped_pins.def) ) > /dev/null
	grep -F 'FAIL order: dec_tdata[0]' $(BUILD_DIR)/logs/pin_order_swapped.log
	scripts/pin_fault $(LAST_DEF) --layer 'rd_tid[2]' M6 --south 'req_data[7]' > $(BUILD_DIR)/bad/misplaced_pins.def
	! ( $(call pnr_recipe,scripts/pin_order.tcl,pin_order_misplaced,PIN_LAYOUT=$(BUILD_DIR)/bad/misplaced_pins.def) ) > /dev/null
	grep -F 'FAIL rd_tid[2] is on M6' $(BUILD_DIR)/logs/pin_order_misplaced.log
	grep -F 'FAIL req_data[7] is on the south edge' $(BUILD_DIR)/logs/pin_order_misplaced.log
	@rm -f $(BUILD_DIR)/bad/swapped_pins.def $(BUILD_DIR)/bad/misplaced_pins.def

# Insertion delay and skew of the trees on the last database after the tree,
# at the slow, typical and fast corners
LAST_TREE_ODB := $(lastword $(wildcard $(foreach stage,5_cts 6_route 6_eco 6_close 7_finish,$(BUILD_DIR)/$(stage).odb)))

clock-report:
	@test -n "$(LAST_TREE_ODB)" || { echo "clock-report: no database with a clock tree"; exit 1; }
	@mkdir -p $(BUILD_DIR)/reports
	@for corner in slow typ fast; do \
	  $(call pnr_recipe,scripts/clock_report.tcl,clock_$$corner,CLOCK_CORNER=$$corner CLOCK_DATABASE=$(LAST_TREE_ODB)) && \
	  cat $(BUILD_DIR)/reports/clock_$$corner.txt || exit 1; \
	done

# Delay and slack of scan_en to every scan enable and clock-gate test enable
# in the shift mode, at the slow and fast corners. It must fail under shift
# constraints that hold scan_en at 1, as release 1.4's did.
scan-enable:
	@mkdir -p $(BUILD_DIR)/reports $(BUILD_DIR)/bad
	@for corner in slow fast; do \
	  $(call pnr_recipe,scripts/scan_enable.tcl,scan_enable_$$corner,SCAN_CORNER=$$corner) && \
	  cat $(BUILD_DIR)/reports/scan_enable_$$corner.txt || exit 1; \
	done
	sed -e 's/^# Scan at the tester/set_case_analysis 1 [get_ports scan_en]\n&/' constraints/shift.sdc > $(BUILD_DIR)/bad/shift_held.sdc
	cp constraints/common.sdc $(BUILD_DIR)/bad/common.sdc
	! ( $(call pnr_recipe,scripts/scan_enable.tcl,scan_enable_held,SCAN_CORNER=slow SCAN_SDC=$(BUILD_DIR)/bad/shift_held.sdc) ) > /dev/null
	grep -F 'FAIL' $(BUILD_DIR)/logs/scan_enable_held.log

# Equivalence of the last netlist of the flow with the RTL, in two proofs:
# the RTL against the synthesized netlist, and that netlist against the
# layout's with its copied clock gates, register by register
LAST_ODB := $(lastword $(wildcard $(foreach stage,2_floorplan 3_pdn 4_place 5_cts 6_route 6_eco 6_close 7_finish,$(BUILD_DIR)/$(stage).odb)))

equiv: synth
	$(call equiv_recipe,$(BUILD_DIR)/1_synth.v)
ifneq ($(LAST_ODB),)
	@mkdir -p $(BUILD_DIR)/equiv_layout
	@echo "equiv: netlist of $(LAST_ODB)"
	@$(call netlist_recipe,$(LAST_ODB),$(BUILD_DIR)/equiv_layout/layout.v)
	$(call netlist_equiv_recipe,$(BUILD_DIR)/1_synth.v,$(BUILD_DIR)/equiv_layout/layout.v)
endif

# Scan chains of the last layout, traced and shifted in simulation. A netlist
# given as SCAN_NETLIST is checked as it is.
LAST_LAYOUT := $(lastword $(wildcard $(foreach stage,4_place 5_cts 6_route 6_eco 6_close 7_finish,$(BUILD_DIR)/$(stage).odb)))
SCAN_DIR    := $(abspath $(BUILD_DIR)/scan)

check-scan:
ifeq ($(SCAN_NETLIST),)
	@test -n "$(LAST_LAYOUT)" || { echo "check-scan: no placed database in $(BUILD_DIR)"; exit 1; }
	@mkdir -p $(SCAN_DIR) $(BUILD_DIR)/logs
	@echo "check-scan: netlist of $(LAST_LAYOUT)"
	@$(call netlist_recipe,$(LAST_LAYOUT),$(SCAN_DIR)/layout.v)
	$(call scan_sim_recipe,$(SCAN_DIR)/layout.v,$(SCAN_DIR))
else
	$(call scan_sim_recipe,$(SCAN_NETLIST),$(SCAN_DIR)/given)
endif

# The scan check must fail on each fault put into the passing netlist: a scan
# input moved to another chain's net, an inverter in a chain, a flop on the
# other clock and a chain ending on a synchronizer's first stage.
SCAN_FAULTS := moved inverted crossed synchronizer

check-scan-faults: check-scan
	@mkdir -p $(SCAN_DIR)/faults
	@for fault in $(SCAN_FAULTS); do \
	  scripts/scan_fault $$fault $(SCAN_DIR)/layout.v $(SCAN_DIR)/chains.json > $(SCAN_DIR)/faults/$$fault.v || exit 1; \
	  echo "check-scan-faults: $$fault"; \
	  $(call scan_sim_recipe,$(SCAN_DIR)/faults/$$fault.v,$(SCAN_DIR)/faults/$$fault) > $(SCAN_DIR)/faults/$$fault.log 2>&1; \
	  status=$$?; grep "FAIL" $(SCAN_DIR)/faults/$$fault.log; \
	  if [ $$status -ne 1 ] || ! grep -q "FAIL chain" $(SCAN_DIR)/faults/$$fault.log; then \
	    echo "check-scan-faults: $$fault was not found"; exit 1; \
	  fi; \
	done
# Four-state run of the RTL: no control output is unknown after each reset
# at its minimum length. The short run holds core_rst_n low for about three
# core cycles and must fail.
RESET_STATE_DIR   := $(BUILD_DIR)/reset_state
RESET_STATE_FILES := $(RTL_FILES) $(sort $(wildcard tb/models/*.sv)) tb/reset_state_tb.sv
CELL_MODELS       := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

$(RESET_STATE_DIR)/files.f: $(RESET_STATE_FILES)
	@mkdir -p $(RESET_STATE_DIR)
	@printf '%s\n' $(RESET_STATE_FILES) > $@

check-reset-state: $(RESET_STATE_DIR)/files.f
	@$(call sim_check,$<,reset_state_tb,$(RESET_STATE_DIR)/minimum.log,$(CELL_MODELS),) || \
	  { grep -v warning $(RESET_STATE_DIR)/minimum.log | tail -20; exit 1; }
	@grep -E 'reset|samples|RESET STATE' $(RESET_STATE_DIR)/minimum.log

check-reset-state-short: $(RESET_STATE_DIR)/files.f
	@! $(call sim_check,$<,reset_state_tb,$(RESET_STATE_DIR)/short.log,$(CELL_MODELS),+core_reset_ns=2.0)
	@grep -E 'reset .* ns|unknown|RESET STATE' $(RESET_STATE_DIR)/short.log | head -5

# The core reset run of the testbench from a random two-state start of the
# pool, beside the bench's own random start in the sign-off runs
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["bench"]["files"]))' 2>/dev/null)

$(RESET_STATE_DIR)/bench.f: $(RTL_FILES) $(BENCH_FILES)
	@mkdir -p $(RESET_STATE_DIR)
	@printf '%s\n' $(RTL_FILES) $(BENCH_FILES) > $@

check-reset-random: $(RESET_STATE_DIR)/bench.f
	@$(call sim_random,$<,ldpc_pool_tb,$(RESET_STATE_DIR)/random.log,$(CELL_MODELS),ldpc_pool,11,+test=core_reset +period_ns=0.7092) || \
	  { tail -20 $(RESET_STATE_DIR)/random.log; exit 1; }
	@grep -E '^run |BENCH' $(RESET_STATE_DIR)/random.log
	@grep -v warning $(RESET_STATE_DIR)/random.log | tail -1 | grep -q 'BENCH PASS'

# The counter-clear run of the bench on the RTL in the four-state simulator,
# with the probe bound into the register file. Sign-off runs it only as an
# extra bench, in its coverage and mutants checks. The bad run takes a copy
# of the register file whose clears never fire (scripts/clear_arms.py) and
# must fail.
CLEAR_DIR      := $(BUILD_DIR)/clear
CLEAR_BENCH    := $(sort $(wildcard tb/models/*.sv)) tb/ldpc_pool_tb.sv tb/counter_clear_probe.sv
CLEAR_REGFILE  := $(filter %/regfile.sv,$(RTL_FILES))
CLEAR_ARMS_DIR := $(BUILD_DIR)/clear_arms

# Copies of the register file: one for each counter without its
# clearing-cycle event, and one whose clears never fire. The script must
# refuse a register file that lacks an arm, such as its own first copy.
clear-arms:
	@test -n "$(CLEAR_REGFILE)" || { echo "clear-arms: the design file names no regfile.sv"; exit 1; }
	@rm -rf $(CLEAR_ARMS_DIR) && mkdir -p $(CLEAR_ARMS_DIR)
	@python3 scripts/clear_arms.py $(CLEAR_REGFILE) $(CLEAR_ARMS_DIR) > $(CLEAR_ARMS_DIR)/names.txt
	@first=$$(head -1 $(CLEAR_ARMS_DIR)/names.txt); \
	  if python3 scripts/clear_arms.py $(CLEAR_ARMS_DIR)/$$first/regfile.sv $(CLEAR_ARMS_DIR)/refused > /dev/null 2>&1; then \
	    echo "clear-arms: the $$first copy was not refused"; exit 1; fi
	@echo "clear-arms: $$(tr '\n' ' ' < $(CLEAR_ARMS_DIR)/names.txt)"

check-clear:
	@mkdir -p $(CLEAR_DIR)
	@printf '%s\n' $(RTL_FILES) $(CLEAR_BENCH) > $(CLEAR_DIR)/files.f
	@$(call sim_check,$(CLEAR_DIR)/files.f,ldpc_pool_tb,$(CLEAR_DIR)/clear.log,$(CELL_MODELS),+test=clear) || \
	  { grep -v warning $(CLEAR_DIR)/clear.log | tail -20; exit 1; }
	@grep -E '^counter [0-9]|BENCH' $(CLEAR_DIR)/clear.log
	@grep -q 'BENCH PASS' $(CLEAR_DIR)/clear.log

check-clear-bad: clear-arms
	@mkdir -p $(CLEAR_DIR)
	@printf '%s\n' $(filter-out %/regfile.sv,$(RTL_FILES)) $(CLEAR_ARMS_DIR)/no_clear/regfile.sv $(CLEAR_BENCH) > $(CLEAR_DIR)/no_clear.f
	@! $(call sim_check,$(CLEAR_DIR)/no_clear.f,ldpc_pool_tb,$(CLEAR_DIR)/no_clear.log,$(CELL_MODELS),+test=clear)
	@grep -m1 -E 'ERROR: .* reads [0-9]+ after its clear' $(CLEAR_DIR)/no_clear.log

# The clear run on a layout netlist, the final one unless GATE_NETLIST names
# another, with the two seeds of the sign-off extra bench. The netlist starts
# from X in place of the second run's random register values. The probe binds
# into the register file, which a flat netlist lacks, so it is left out and
# the bench's own read-backs decide.
GATE_NETLIST     ?= $(BUILD_DIR)/7_finish.v
CLEAR_GATE_DIR   := $(abspath $(BUILD_DIR)/clear_gate)
CLEAR_GATE_SEEDS := 1 2

.PHONY: check-clear-gate

check-clear-gate:
	@rm -rf $(CLEAR_GATE_DIR)
	@scripts/gate_files $(GATE_NETLIST) tb/ldpc_pool_tb.sv --work $(CLEAR_GATE_DIR) --cells $(KIT_CELL_MODELS)
	@for seed in $(CLEAR_GATE_SEEDS); do \
	  log=$(CLEAR_GATE_DIR)/clear_seed$$seed.log; start=$$(date +%s); \
	  $(call gate_sim_check,$(CLEAR_GATE_DIR)/files.f,ldpc_pool_tb,$$log,+test=clear +seed=$$seed); \
	  status=$$?; echo "check-clear-gate: seed $$seed on $(GATE_NETLIST), $$(( $$(date +%s) - start )) s"; \
	  grep -E '^run clear: .*(clears|accesses)|BENCH' $$log; \
	  if [ $$status -ne 0 ]; then grep -v warning $$log | tail -20; exit 1; fi; \
	  grep -v warning $$log | tail -1 | grep -q 'BENCH PASS' || exit 1; \
	done

# The register-file clear bench: each counter's event one and two cycles
# before its clearing cycle, in it, and one and two cycles after, on the
# register file alone. Its bad run takes the copies of clear-arms: every copy
# must fail with a counter that reads other than its model after a clear.
CLEAR_UNIT_DIR := $(BUILD_DIR)/clear_unit
CLEAR_UNIT_TB  := tb/regfile_clear_tb.sv

check-clear-unit:
	@mkdir -p $(CLEAR_UNIT_DIR)
	@printf '%s\n' $(RTL_FILES) $(CLEAR_UNIT_TB) > $(CLEAR_UNIT_DIR)/files.f
	@$(call sim_check,$(CLEAR_UNIT_DIR)/files.f,regfile_clear_tb,$(CLEAR_UNIT_DIR)/clear.log,,) || \
	  { grep -v warning $(CLEAR_UNIT_DIR)/clear.log | tail -20; exit 1; }
	@grep -E '^regfile clear|BENCH' $(CLEAR_UNIT_DIR)/clear.log
	@grep -v warning $(CLEAR_UNIT_DIR)/clear.log | tail -1 | grep -q 'BENCH PASS'

check-clear-unit-bad: clear-arms
	@for arm in $$(cat $(CLEAR_ARMS_DIR)/names.txt); do \
	  dir=$(CLEAR_ARMS_DIR)/$$arm; \
	  printf '%s\n' $(filter-out %/regfile.sv,$(RTL_FILES)) $$dir/regfile.sv $(CLEAR_UNIT_TB) > $$dir/files.f; \
	  $(call sim_check,$$dir/files.f,regfile_clear_tb,$$dir/clear.log,,); \
	  if grep -q 'BENCH PASS' $$dir/clear.log; then echo "check-clear-unit-bad: the $$arm copy passes"; exit 1; fi; \
	  grep -m1 -E 'ERROR: .* reads [0-9]+ after a clear' $$dir/clear.log > $$dir/miss.txt || \
	    { echo "check-clear-unit-bad: the $$arm copy fails, but not on a counter after a clear"; tail -5 $$dir/clear.log; exit 1; }; \
	  echo "$$arm: $$(sed -e 's/.*: \([A-Z_]* reads\)/\1/' $$dir/miss.txt)"; \
	done

# Equivalence of a survivor of the sign-off mutant draw with the RTL, on the
# smallest unit that holds the logic that masks it. MUTANT is a name of
# scripts/mutant_rtl. scan_en is held at 0, as in the sign-off runs, unless
# MUTANT_HELD is given empty.
MUTANT_DIR      := $(BUILD_DIR)/mutants
MUTANT_WORK     := $(MUTANT_DIR)/$(MUTANT)
POOL_DECODERS   := $(shell sed -n 's/.*parameter int NUM_DECODERS = \([0-9]*\).*/\1/p' rtl/$(DESIGN).sv)
POOL_CLOCKS     := core_clk ring_clk
POOL_RESETS     := core_rst_n=0 ring_rst_n=0

MUTANT_UNIT_check_row_spare   := $(DESIGN)
MUTANT_MODELS_check_row_spare := tb/models/fakeram_256x128.sv
MUTANT_CLOCKS_check_row_spare := $(POOL_CLOCKS)
MUTANT_RESETS_check_row_spare := $(POOL_RESETS)
MUTANT_HELD_check_row_spare   := scan_en=0

MUTANT_UNIT_check_row_used    := $(DESIGN)
MUTANT_MODELS_check_row_used  := tb/models/fakeram_256x128.sv
MUTANT_CLOCKS_check_row_used  := $(POOL_CLOCKS)
MUTANT_RESETS_check_row_used  := $(POOL_RESETS)
MUTANT_HELD_check_row_used    := scan_en=0

MUTANT_UNIT_queue_gate_reset       := soft_read
MUTANT_PARAMETERS_queue_gate_reset := NUM_DECODERS=$(POOL_DECODERS)
MUTANT_CLOCKS_queue_gate_reset     := clk
MUTANT_RESETS_queue_gate_reset     := rst=1
MUTANT_HELD_queue_gate_reset       := scan_en=0

MUTANT_UNIT_ring_node_complete   := ring_node
MUTANT_CLOCKS_ring_node_complete := clk
MUTANT_RESETS_ring_node_complete := rst=1

MUTANT_HELD ?= $(MUTANT_HELD_$(MUTANT))

.PHONY: mutant-equiv

mutant-equiv:
	@test -n "$(MUTANT_UNIT_$(MUTANT))" || { echo "mutant-equiv: MUTANT names no change of scripts/mutant_rtl"; exit 1; }
	@rm -rf $(MUTANT_WORK)
	@scripts/mutant_rtl $(MUTANT) $(MUTANT_WORK)/source
	$(call mutant_equiv_recipe,$(MUTANT_WORK),$(MUTANT_UNIT_$(MUTANT)),$(MUTANT_PARAMETERS_$(MUTANT)),\
	  $(addprefix $(MUTANT_WORK)/source/,$(RTL_FILES)),$(MUTANT_MODELS_$(MUTANT)),$(MUTANT_CLOCKS_$(MUTANT)),\
	  $(MUTANT_RESETS_$(MUTANT)),$(MUTANT_HELD))

# Equivalence of the RTL with the RTL of REF_COMMIT, on the block or on the
# unit RTL_EQUIV_UNIT. The reference is taken from the commit with git, and
# its eco/rtl.patch, where it has one, is applied to that copy, as release
# 1.2's RTL is commit 154a66d with its patch. RTL_EQUIV_FILE names a file
# that takes the place of the RTL file of the same name.
RTL_EQUIV_UNIT ?= $(DESIGN)
RTL_EQUIV_WORK ?= $(BUILD_DIR)/rtl_equiv/$(RTL_EQUIV_UNIT)
RTL_EQUIV_RTL  := $(foreach file,$(RTL_FILES),$(if $(filter $(notdir $(file)),$(notdir $(RTL_EQUIV_FILE))),$(RTL_EQUIV_FILE),$(file)))

RTL_EQUIV_CLOCKS_$(DESIGN) := $(POOL_CLOCKS)
RTL_EQUIV_RESETS_$(DESIGN) := $(POOL_RESETS)
RTL_EQUIV_HELD_$(DESIGN)   := scan_en=0

RTL_EQUIV_PARAMETERS_regfile := NUM_DECODERS=$(POOL_DECODERS)
RTL_EQUIV_CLOCKS_regfile     := clk
RTL_EQUIV_RESETS_regfile     := rst=1

RTL_EQUIV_PARAMETERS_xbar := NUM_DECODERS=$(POOL_DECODERS)
RTL_EQUIV_CLOCKS_xbar     := clk
RTL_EQUIV_RESETS_xbar     := rst=1

.PHONY: rtl-equiv rtl-equiv-bad

rtl-equiv:
	@test -n "$(REF_COMMIT)" || { echo "rtl-equiv: no REF_COMMIT"; exit 1; }
	@test -n "$(RTL_EQUIV_CLOCKS_$(RTL_EQUIV_UNIT))" || { echo "rtl-equiv: no clocks for unit $(RTL_EQUIV_UNIT)"; exit 1; }
	@test -z "$(RTL_EQUIV_FILE)" || test -n "$(filter-out $(RTL_FILES),$(RTL_EQUIV_RTL))" || \
	  { echo "rtl-equiv: $(RTL_EQUIV_FILE) takes the place of no RTL file"; exit 1; }
	@rm -rf $(RTL_EQUIV_WORK) && mkdir -p $(RTL_EQUIV_WORK)/reference
	@git archive $(REF_COMMIT) rtl $$(git ls-tree --name-only $(REF_COMMIT) design.json eco/rtl.patch) | \
	  tar -x -C $(RTL_EQUIV_WORK)/reference
	@if [ -f $(RTL_EQUIV_WORK)/reference/eco/rtl.patch ]; then \
	  patch --quiet --batch --no-backup-if-mismatch -p0 -d $(RTL_EQUIV_WORK)/reference < $(RTL_EQUIV_WORK)/reference/eco/rtl.patch || \
	    { echo "rtl-equiv: eco/rtl.patch of $(REF_COMMIT) does not apply"; exit 1; }; \
	  echo "rtl-equiv: eco/rtl.patch of $(REF_COMMIT) applied to its RTL"; \
	fi
	@python3 -c 'import json, sys; print("\n".join(sys.argv[1] + "/" + name for name in json.load(open(sys.argv[1] + "/design.json"))["files"]))' \
	  $(RTL_EQUIV_WORK)/reference > $(RTL_EQUIV_WORK)/reference.f
	@echo "rtl-equiv: RTL of $(REF_COMMIT) ($$(git rev-parse --short $(REF_COMMIT))) against the working tree$(if $(RTL_EQUIV_FILE), with $(RTL_EQUIV_FILE))"
	$(call rtl_equiv_recipe,$(RTL_EQUIV_WORK),$(RTL_EQUIV_UNIT),$(RTL_EQUIV_PARAMETERS_$(RTL_EQUIV_UNIT)),\
	  $$(cat $(RTL_EQUIV_WORK)/reference.f),$(RTL_EQUIV_RTL),$(RTL_EQUIV_CLOCKS_$(RTL_EQUIV_UNIT)),\
	  $(RTL_EQUIV_RESETS_$(RTL_EQUIV_UNIT)),$(RTL_EQUIV_HELD_$(RTL_EQUIV_UNIT)))

# The proof must find a difference where the register file is the copy of
# clear-arms whose clears never fire, against REF_COMMIT (HEAD if not given).
# Only a difference passes: a proof or no answer fails. It runs on the
# register file, because on the whole block the checker names the 204
# counter registers but ends without an answer after 22 to 23 minutes.
RTL_EQUIV_BAD_UNIT ?= regfile

rtl-equiv-bad: clear-arms
	@$(MAKE) --no-print-directory rtl-equiv REF_COMMIT=$(or $(REF_COMMIT),HEAD) RTL_EQUIV_FILE=$(CLEAR_ARMS_DIR)/no_clear/regfile.sv \
	  RTL_EQUIV_UNIT=$(RTL_EQUIV_BAD_UNIT) RTL_EQUIV_WORK=$(BUILD_DIR)/rtl_equiv/no_clear_$(RTL_EQUIV_BAD_UNIT); \
	  verdict=$$(cat $(BUILD_DIR)/rtl_equiv/no_clear_$(RTL_EQUIV_BAD_UNIT)/verdict.txt 2>/dev/null); \
	  if [ "$$verdict" != different ]; then echo "rtl-equiv-bad: the copy without clears gave '$$verdict'"; exit 1; fi; \
	  echo "rtl-equiv-bad: the copy without clears differs, as it must"

# ----------------------------------------------------------------------------
# Layout analysis
# ----------------------------------------------------------------------------
.PHONY: hold-buffers hold-buffers-bad cell-kinds cell-kinds-bad floorplan-picture clock-picture decoder-nets layout-pictures

# Hold buffers of the final layout by endpoint class, or of HOLD_DATABASE
FINAL_ODB     := $(lastword $(wildcard $(foreach stage,6_route 6_eco 6_close 7_finish,$(BUILD_DIR)/$(stage).odb)))
HOLD_DATABASE ?= $(FINAL_ODB)

hold-buffers:
	@test -n "$(HOLD_DATABASE)" || { echo "hold-buffers: no routed database in $(BUILD_DIR)"; exit 1; }
	@mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	@rm -f $(BUILD_DIR)/reports/hold_buffers.txt
	@$(call pnr_recipe,scripts/hold_buffers.tcl,hold_buffers,HOLD_DATABASE=$(HOLD_DATABASE))
	@cat $(BUILD_DIR)/reports/hold_buffers.txt

# The count must refuse a database it can't read and the placed database,
# which holds no hold buffer.
hold-buffers-bad:
	@test -n "$(FINAL_ODB)" || { echo "hold-buffers-bad: no routed database in $(BUILD_DIR)"; exit 1; }
	@mkdir -p $(BUILD_DIR)/bad $(BUILD_DIR)/logs
	@head -c 1000000 $(FINAL_ODB) > $(BUILD_DIR)/bad/truncated.odb
	@for database in $(BUILD_DIR)/bad/truncated.odb $(BUILD_DIR)/4_place.odb; do \
	  if ( $(call pnr_recipe,scripts/hold_buffers.tcl,hold_buffers_bad,HOLD_DATABASE=$$database HOLD_REPORT=$(BUILD_DIR)/bad/hold_buffers) ) > /dev/null; then \
	    echo "hold-buffers-bad: $$database was counted"; exit 1; \
	  fi; \
	  echo "hold-buffers-bad: refused $$database: $$(grep -m1 -E 'hold_buffers:|ERROR' $(BUILD_DIR)/logs/hold_buffers_bad.log)"; \
	done

# Cells of the final layout by kind, or of CELL_DATABASE
CELL_DATABASE ?= $(BUILD_DIR)/7_finish.odb
CELL_STAGE    := $(basename $(notdir $(CELL_DATABASE)))
CELL_REPORT   := $(BUILD_DIR)/reports/cell_kinds_$(CELL_STAGE).txt

cell-kinds:
	@mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	@rm -f $(CELL_REPORT)
	@$(call pnr_recipe,scripts/cell_kinds.tcl,cell_kinds_$(CELL_STAGE),CELL_DATABASE=$(CELL_DATABASE) CELL_REPORT=$(CELL_REPORT))
	@cat $(CELL_REPORT)

# The count must refuse a missing database, a truncated one and one in which
# an inverter carries a hold buffer's name.
cell-kinds-bad:
	@test -f "$(CELL_DATABASE)" || { echo "cell-kinds-bad: no database $(CELL_DATABASE)"; exit 1; }
	@mkdir -p $(BUILD_DIR)/bad $(BUILD_DIR)/logs
	@rm -f $(BUILD_DIR)/bad/missing.odb
	@head -c 1000000 $(CELL_DATABASE) > $(BUILD_DIR)/bad/truncated.odb
	@{ echo 'read_db $(CELL_DATABASE)'; \
	   echo 'foreach inst [[ord::get_db_block] getInsts] { if {[string match INV* [[$$inst getMaster] getName]]} { $$inst rename hold0; break } }'; \
	   echo 'write_db $(BUILD_DIR)/bad/renamed.odb'; } > $(BUILD_DIR)/bad/renamed.tcl
	@$(call pnr_recipe,$(BUILD_DIR)/bad/renamed.tcl,cell_kinds_renamed)
	@for database in $(BUILD_DIR)/bad/missing.odb $(BUILD_DIR)/bad/truncated.odb $(BUILD_DIR)/bad/renamed.odb; do \
	  if ( $(call pnr_recipe,scripts/cell_kinds.tcl,cell_kinds_bad,CELL_DATABASE=$$database CELL_REPORT=$(BUILD_DIR)/bad/cell_kinds.txt) ) > /dev/null; then \
	    echo "cell-kinds-bad: $$database was counted"; exit 1; \
	  fi; \
	  echo "cell-kinds-bad: refused $$database: $$(grep -m1 -E 'cell_kinds:|ERROR' $(BUILD_DIR)/logs/cell_kinds_bad.log)"; \
	done
	@rm -f $(BUILD_DIR)/bad/renamed.odb

# Floorplan picture of the documents, from the last placed DEF
floorplan-picture:
	@test -n "$(LAST_DEF)" || { echo "floorplan-picture: no placed DEF in $(BUILD_DIR)"; exit 1; }
	$(or $(PYTHON_EXE),python3) scripts/floorplan_picture.py $(LAST_DEF) doc/floorplan.png

# Decoder clusters and the nets between them, from a placed DEF
DECODER_DEF ?= $(BUILD_DIR)/4_place.def

decoder-nets:
	@test -f $(DECODER_DEF) || { echo "decoder-nets: no placed DEF $(DECODER_DEF)"; exit 1; }
	@mkdir -p $(BUILD_DIR)/reports
	$(or $(PYTHON_EXE),python3) scripts/decoder_nets.py $(DECODER_DEF) > $(BUILD_DIR)/reports/decoder_nets_$(basename $(notdir $(DECODER_DEF))).txt
	@cat $(BUILD_DIR)/reports/decoder_nets_$(basename $(notdir $(DECODER_DEF))).txt

# Core clock structure over the macros, from the last placed DEF or CLOCK_DEF
CLOCK_DEF ?= $(LAST_DEF)

clock-picture:
	@test -n "$(CLOCK_DEF)" || { echo "clock-picture: no placed DEF in $(BUILD_DIR)"; exit 1; }
	@mkdir -p $(BUILD_DIR)/pictures
	$(or $(PYTHON_EXE),python3) scripts/clock_picture.py $(CLOCK_DEF) $(BUILD_DIR)/pictures/clock.png

# Routed picture and global-route congestion map, kept in the build folder
layout-pictures:
	@test -n "$(LAST_DEF)" || { echo "layout-pictures: no placed DEF in $(BUILD_DIR)"; exit 1; }
	@mkdir -p $(BUILD_DIR)/pictures
	scripts/layout_picture $(LAST_DEF) $(BUILD_DIR)/pictures/routed.png layout 1600
	THREADS=$(THREADS) scripts/congestion_picture $(LAST_DEF) $(BUILD_DIR)/pictures/congestion.png 1600

# ----------------------------------------------------------------------------
# Sign-off and CI
# ----------------------------------------------------------------------------
.PHONY: signoff project-checks ci ci-rtl ci-layout clean

SIGNOFF_CONFIG := signoff/$(DESIGN).toml

# Ten jobs ran release 1.2's release run within the machine's memory and swap
# (47 GB and 16 GB) in 54 minutes.
SIGNOFF_JOBS   ?= 10
PROJECT_CHECKS := check-slvt check-floorplan check-pin-order clock-report check-scan check-reset-state check-reset-random \
                  check-views scan-enable hold-buffers equiv check-clear check-clear-unit check-clear-gate
FINAL_DEF      := $(BUILD_DIR)/7_finish.def
CI_STAGE       ?= route
FAILED_CHECKS  := build/failed_checks

# Every result is rebuilt from committed files first. The project's own
# checks run on the layout even when the sign-off run fails. Any failure
# fails.
signoff: finish
	@rm -f $(FAILED_CHECKS)
	@signoff run -j $(SIGNOFF_JOBS) --record $(SIGNOFF_CONFIG) > build/signoff.log 2>&1 || \
	  echo "signoff run $(SIGNOFF_CONFIG)" >> $(FAILED_CHECKS)
	@tail -n 3 build/signoff.log
	@$(MAKE) --no-print-directory project-checks

# The project's own checks on the final layout, after the sign-off run
project-checks:
	@for check in $(PROJECT_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || echo "$$check" >> $(FAILED_CHECKS); \
	done
	@if [ -s $(FAILED_CHECKS) ]; then echo "failed:"; cat $(FAILED_CHECKS); exit 1; fi

# CI runs the checks of the RTL and the layout through routing side by side,
# each sign-off run in a folder of its own.
CI_THREADS ?= 10

ci:
	@$(MAKE) --no-print-directory -j 2 ci-rtl ci-layout

ci-rtl:
	signoff run -j 4 $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_ci_rtl
	$(MAKE) --no-print-directory check-clear check-clear-bad check-clear-unit check-clear-unit-bad rtl-equiv-bad THREADS=4

ci-layout:
	$(MAKE) --no-print-directory $(CI_STAGE) THREADS=$(CI_THREADS)
	scripts/route_slack $(BUILD_DIR)/logs/6_route.log signoff/pending
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/4_place.def --out build/signoff_ci_early
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory check-scripts
	$(MAKE) --no-print-directory equiv THREADS=$(CI_THREADS)

clean:
	rm -rf $(BUILD_DIR)
