# ============================================================================
# synth.tcl : gatesyn synthesis of ldpc_pool at the slow corner
# ============================================================================

set top       ldpc_pool
set platform  $::env(FLOW_HOME)/platforms/asap7
set build_dir $::env(BUILD_DIR)
set reports   $build_dir/reports
file mkdir $reports

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# RVT goes first because the first library sets the units (ps, fF). SLVT is
# read too and its share is checked on the netlist against the 35% limit.
foreach vt {RVT LVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}

set macros {fakeram7_256x256 fakeram_256x128 fakeram7_64x256}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
# DFFHQx4 has no scan twin, and the scan flops (SDFH) are put in by the
# layout, which swaps each DFFHQN after the floorplan. Falling-edge and
# asynchronous-reset flops have no use here, and the weak xp cells are barred
# as in the platform.
set_dont_use {DFFHQx4_ASAP7_75t_* SDF* DFFLQ* DFFASRHQN* *x1p*_ASAP7* *xp*_ASAP7*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------
# Every register of the RTL keeps its name and polarity, so the sign-off RTL
# check and the equivalence check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {core_rst_n ring_rst_n}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
read_rtl -top $top {*}$::env(RTL_FILES)

# A count by unit keeps the units named in KEEP_UNITS as modules, so that
# every cell is written under the path of its unit.
if {[info exists ::env(KEEP_UNITS)] && $::env(KEEP_UNITS) ne ""} {
  set_keep_hierarchy -in_place $::env(KEEP_UNITS)
}

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# The port budgets count from the mean clock arrival at the registers. A zero
# clock latency makes synthesis time the ports from the register edge too, in
# place of its own estimate of the clock tree behind the clock port.
set_clock_latency 0 [all_clocks]

# Keep every instantiated clock gate, an always-enabled one included.
set_dont_touch [get_cells -hierarchical *u_icg]

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The stages guide the equivalence check and are not needed for a count.
if {[info exists ::env(KEEP_UNITS)] && $::env(KEEP_UNITS) ne ""} {
  synthesize -effort high
} else {
  synthesize -effort high -stages $build_dir/synth_stages
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
report_results                   > $reports/synth_results.txt
report_cell_usage                > $reports/synth_cells.txt
report_checks -path_count 20     > $reports/synth_paths.txt
report_estimate -path_count 4    > $reports/synth_estimate.txt
report_check_types               > $reports/synth_electrical.txt
report_self_check                > $reports/synth_self_check.txt

write_netlist -flat -paths $build_dir/1_synth.v
