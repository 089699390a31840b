# ============================================================================
# settings.tcl : layout settings of ldpc_pool by stage
# ============================================================================

set flow_dir           [file dirname [file normalize [info script]]]
set repo_dir           [file dirname $flow_dir]
set build_dir          [file normalize $::env(BUILD_DIR)]
set threads            [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set design             ldpc_pool

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
set platform_dir       [file join $::env(FLOW_HOME) platforms asap7]
set lib_dir            [file join $platform_dir lib NLDM]
set tech_lef           [file join $platform_dir lef asap7_tech_1x_201209.lef]
set vt_flavors         {R L SL}
set macro_masters      {fakeram7_256x256 fakeram_256x128 fakeram7_64x256}
set site               asap7sc7p5t
set tap_master         TAPCELL_ASAP7_75t_R
set dont_use           {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* SDFL*}
set fill_masters       {}
foreach flavor $vt_flavors {
    foreach fill {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_masters ${fill}_ASAP7_75t_$flavor
    }
}

# Liberty corners by the suffix of the cell views; the macros have one view
set corner_suffix(slow) SS
set corner_suffix(fast) FF
set corner_suffix(typ)  TT

# Constraints
set sdc_func           [expr {[info exists ::env(SDC_FUNC)] ? $::env(SDC_FUNC) : [file join $repo_dir constraints func.sdc]}]

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Outline
set utilization        0.56
set utilization_max    0.70
set aspect_ratio       1.40
set core_margin        2.16
set x_grid             0.432
set y_grid             2.16

# Bank pairs. The pair channel and the gap between the two pairs of a side
# column take what the width and the height leave, within limits.
set pair_channel_max   22.032
set pair_channel_min   15.12
set stack_gap_min      10.80
set stack_gap_max      21.60
set top_clearance      4.32
set south_gap          8.64
set corridor_min       12.96

# Message macros under the north band, check-row macros above the east column
set message_channel    14.256
set message_gap        22.032
set message_clearance  12.96
set row_gap            8.64
set rows_channel       12.096

# Halos and channel mouths
set halo_pin           3.024
set halo_corner        4.32
set mouth_depth        25.92
set mouth_flare        17.28

# Pins
set north_pin_layer    M5
set west_pin_layer     M4
set north_pin_margin   10.0
set west_pin_margin    6.0

# North edge, west to east, each bus LSB first
set north_pins {
    {rd_tdata 128} rd_tvalid rd_tready rd_tlast {rd_tid 6}
    desc_valid desc_ready {desc_data 64}
    {dec_tdata 128} dec_tvalid dec_tready dec_tlast {dec_tuser 8}
    req_valid req_ready {req_data 64}
    cpl_valid cpl_ready {cpl_data 64}
}

# West edge, north to south
set west_pins {
    ring_in_valid {ring_in_data 64} ring_out_valid {ring_out_data 64}
    ring_clk ring_rst_n core_clk core_rst_n
    scan_en {scan_in 16} {scan_out 16}
}

# Taps and scan
set tap_distance       25.0
set scan_chains_core   15
set scan_chains_ring   1
set scan_sync_first    stage1_q
set scan_band          10.0
set scan_leaf_band     20.0
set scan_leaf_window   3
set scan_out_buffer    BUFx2_ASAP7_75t_R
set scan_tail_inverter INVx2_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set rail_width         0.018
set rail_pitch         0.54
set m9_width           0.60
set m9_pitch           4.32
set m9_offset          1.35
set stack_columns      4
# A macro grid's via stack from M5 to M8 lands on M6 with a pad as tall as
# the M8 strap less 44 nm, and M6 may be at most 640 nm tall, so the M8
# straps stay under 0.68 um.
set m8_width           0.60
set m8_pitch           10.80
set m8_offset          1.08
set macro_m5_width     0.504
set macro_m5_spacing   0.96
set macro_m5_back      5.0
set cut_pitch_m6_m7    0.078
set cut_pitch_m8_m9    0.114

# Static drop
set m8_resistance      8.4e-3
set m9_resistance      8.9e-3
set supply_volts       0.63
set ir_drop_max_pct    3.0
set macro_power_mw     {fakeram7_256x256 4.0 fakeram_256x128 2.0 fakeram7_64x256 2.0}

# ----------------------------------------------------------------------------
# Placement and routing layers
# ----------------------------------------------------------------------------
# Detailed routing of the first floorplan closed without violations where
# global routing, with 10% held back on M4 to M7, still counted 90 tracks
# over, so the upper layers are not derated.
set place_density      0.48
set routing_target     0.90
set signal_layers      M2-M7
set clock_layers       M4-M7
set signal_top_layer   M7
# With the registered crossbar selects of L3, global routing left 54 tracks
# over, one track on each of 57 M3 edges at the mouth of pair 1's channel,
# so M3 is no longer held back either.
set layer_adjustment   {M2 0.10 M3 0.0 M4-M7 0.0}
set route_iterations   100

# Decoder fences, none by default. A fenced decoder's cells are held in a
# band that reaches east from its message macro to the check-row column:
# decoder 1 beside its macro, decoder 0 under both macros and under
# decoder 1. Heights in um from the message macros' south edge. Fencing
# both decoders or decoder 0 alone lengthened the wires by 5 to 9% at
# placement (runs G2 and G3), so no decoder is fenced.
set decoder_fences     {}
set fence_depth        36.0
set fence_split        18.0
set fence_top_clear    8.64

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The pin sits on the west edge, about 560 um of wire from the farthest
# registers, so most of the insertion delay is repeated wire. SLVT repeaters
# took it from 372-455 ps to 330-406 ps and hold buffers from 11,600 to 7,100
# (the tree plan in the specification). The slew aim is for the slow corner.
# An aim of 75 ps left 89 ps at the slow corner and 67 ps at the typical one,
# over its 60 ps limit, so the aim is lowered.
set tree_buffers       {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set tree_root          BUFx24_ASAP7_75t_SL
set tree_wire_layer    M5
set tree_max_slew      55
set tree_typ_slew      60
set tree_cluster       10
set tree_diameter      20

# Skew limits that only the router's own tree builder takes are added by its
# repair settings.
set tree_limits        {}

# Core clock structure (um, ps). A spine of repeated wire runs from the port
# along its row to where the paths part, and a tree of repeated wires from
# there to a tap in each region (section 12.2). The tree builder grows only
# the ring clock's tree. Gates are copied into each region that holds their
# registers, and what stays early gets pads.
set clock_tree_fanout     6
set clock_channel_max     25.0
set clock_strip_width     1.728
set clock_channel_segment 12.0
set clock_grid_cell       24.0
set clock_region_min      60
set clock_region_max      200
set clock_gate_copy_max   120
set clock_repeater_pitch  150.0
set clock_macro_margin    1.0
set clock_trunk_layers    M6-M7
set clock_trunk_spacing   {M6 *2 M7 *2}
set clock_root            BUFx24_ASAP7_75t_SL
set clock_node            BUFx24_ASAP7_75t_SL
set clock_repeater        BUFx24_ASAP7_75t_SL
set clock_tap             BUFx16f_ASAP7_75t_SL
set clock_gate            ICGx4_ASAP7_75t_SL
set clock_pad             BUFx4_ASAP7_75t_SL
set clock_leaf            BUFx4_ASAP7_75t_SL
set clock_leaf_size       10
set clock_leaf_band       4.0
set clock_pad_delay       22.0
set clock_balance_rounds  3
set clock_routed_pad_delay 24.0
set clock_trim_rounds     4
set clock_trim_min        3.0
set clock_trim_ladders    {
    {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}
    {ICGx4_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx2_ASAP7_75t_SL ICGx1_ASAP7_75t_SL}
    {BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
}

# Macro clocks come from the feed of the nearest tap, this many ps ahead of
# the registers (ps)
set macro_clock_offset 40
set macro_clock_buffer BUFx12f_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Repair margins (ps; percent for slew and capacitance)
# ----------------------------------------------------------------------------
# Sign-off on the layout of run L2 missed hold by 6.5 ps at FF on scan inputs
# behind a 6 ps margin, and slew by 2% on one repeater behind a 10% margin,
# so both margins were widened.
set setup_margin       10
set hold_margin        15

# The last repair, on the extracted routed database, works to margins that
# cover the gap between this timer and sign-off's on the same layout. On
# trial T9 this timer read setup 33.1 ps lower than sign-off's (-14.2
# against +18.9 ps at SS), and hold 1.8 ps higher (+4.9 against +3.1 ps at
# FF on a macro's data input). A hold margin of 14 ps, which the target of
# +11.9 ps at sign-off would take, added 1,670 buffers (trial T11), and
# 2,023 with the shift links left out (T12), so hold is held to the gap.
set close_setup_margin 5
set close_hold_margin  2

# scan_en's hold at a scan enable read 4.8 to 5.5 ps worse at sign-off than
# on this timer (run R16), so scan enables are buffered to a wider margin.
set scan_enable_hold_margin 10
set scan_enable_rounds      4
set scan_enable_buffer      BUFx2_ASAP7_75t_R
set slew_margin        20
set cap_margin         10

# ----------------------------------------------------------------------------
# Shared steps
# ----------------------------------------------------------------------------
proc read_physical {} {
    global tech_lef platform_dir vt_flavors macro_masters
    read_lef $tech_lef
    foreach flavor $vt_flavors {
        read_lef [file join $platform_dir lef asap7sc7p5t_28_${flavor}_1x_220121a.lef]
    }
    foreach master $macro_masters {
        read_lef [file join $platform_dir lef $master.lef]
    }
}

proc liberty_files {corner} {
    global lib_dir vt_flavors corner_suffix macro_masters
    set suffix $corner_suffix($corner)
    set files {}
    foreach flavor $vt_flavors {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            set match [lsort [glob -nocomplain [file join $lib_dir asap7sc7p5t_${group}_${flavor}VT_${suffix}_nldm_2*.lib*]]]
            if {![llength $match]} { error "no $group ${flavor}VT Liberty view at $corner" }
            lappend files [lindex $match 0]
        }
    }
    foreach master $macro_masters {
        lappend files [file join $lib_dir $master.lib]
    }
    return $files
}

proc read_libraries {corners} {
    if {[llength $corners] > 1} {
        define_corners {*}$corners
        foreach corner $corners {
            foreach file [liberty_files $corner] { read_liberty -corner $corner $file }
        }
    } else {
        foreach file [liberty_files [lindex $corners 0]] { read_liberty $file }
    }
}

# The layout leaves scan_en free, which the functional mode holds at 0, so
# that repair buffers the enable for slew and fixes hold on the shift paths.
# Sign-off times each mode with its own case analysis: the shift mode times
# scan_en against the 10 ns tester cycle. The layout's constraints have the
# functional period, so they set a false path from scan_en, and only the
# closing stage repairs its hold.
proc read_constraints {} {
    global sdc_func platform_dir
    read_sdc $sdc_func
    unset_case_analysis [get_ports scan_en]
    set_false_path -from [get_ports scan_en]
    source [file join $platform_dir setRC.tcl]
}

proc set_routing_resources {} {
    global signal_layers clock_layers layer_adjustment
    set_routing_layers -signal $signal_layers -clock $clock_layers
    foreach {layers adjustment} $layer_adjustment {
        set_global_routing_layer_adjustment $layers $adjustment
    }
}

proc write_checkpoint_files {stage} {
    global build_dir
    write_db  [file join $build_dir $stage.odb]
    write_def [file join $build_dir $stage.def]
}

proc plain_name {object} {
    return [string map {\\ ""} [$object getName]]
}

# Buffers and inverters: one signal input, one output
set repeater_masters {}
proc is_repeater {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {![dict exists $::repeater_masters $name]} {
        set inputs 0
        set outputs 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ne "SIGNAL"} continue
            switch [$mterm getIoType] {
                INPUT  { incr inputs }
                OUTPUT { incr outputs }
            }
        }
        dict set ::repeater_masters $name [expr {![$master isBlock] && $inputs == 1 && $outputs == 1}]
    }
    return [dict get $::repeater_masters $name]
}

proc expand_pins {groups} {
    set names {}
    foreach group $groups {
        lassign $group name width
        if {$width eq ""} {
            lappend names $name
        } else {
            for {set bit 0} {$bit < $width} {incr bit} { lappend names "$name\[$bit\]" }
        }
    }
    return $names
}

# ----------------------------------------------------------------------------
# Repair settings of the router
# ----------------------------------------------------------------------------
# The router's own repair settings live with its commands outside the flow.
# Each repairing stage calls this after reading its database. Without them,
# a net takes the stage's layer range rather than its own.
proc route_nets_on {layers names} {}

proc repair_settings {} {
    if {[info exists ::env(ROUTER_SETTINGS)] && $::env(ROUTER_SETTINGS) ne ""} {
        source $::env(ROUTER_SETTINGS)
    }
}
