# ============================================================================
# 2_floorplan.tcl : outline, macros, pins, taps and scan flops
# ============================================================================

source [file join [file dirname [file normalize [info script]]] settings.tcl]
set_thread_count $threads

read_physical
read_libraries slow
read_verilog [file join $build_dir 1_synth.v]
link_design $design
read_constraints

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc um {value} { return [expr {double($value) / $::dbu}] }
proc snap {value grid} { return [expr {round($value / $grid) * $grid}] }
proc snap_up {value grid} { return [expr {ceil($value / $grid - 1e-9) * $grid}] }

# ----------------------------------------------------------------------------
# Core size from the netlist
# ----------------------------------------------------------------------------
# Flops count with the area of their scan twins, which replace them below.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQN(x[0-9]_ASAP7_75t_.*)$} [$master getName] -> suffix]} {
        set master [[ord::get_db] findMaster SDFH$suffix]
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area   [expr {($cell_area + $macro_area) / $utilization}]
set core_height [snap_up [expr {sqrt($core_area / $aspect_ratio)}] $y_grid]
set core_width  [snap_up [expr {$core_area / $core_height}] $x_grid]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

puts [format "Floorplan: cells %.0f um2, macros %.0f um2, utilization %.2f" $cell_area $macro_area $utilization]
puts [format "Floorplan: core %.3f x %.3f um (%.0f um2, aspect %.3f), die %.3f x %.3f um" \
    $core_width $core_height [expr {$core_width * $core_height}] \
    [expr {$core_width / $core_height}] $die_width $die_height]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
    -site $site
source [file join $platform_dir openRoad make_tracks.tcl]

set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_margin + $core_width}]
set core_y1 [expr {$core_margin + $core_height}]

# ----------------------------------------------------------------------------
# Macro lookup
# ----------------------------------------------------------------------------
proc find_macros {master pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp $pattern [plain_name $inst]]} {
            lappend found $inst
        }
    }
    return $found
}

proc find_macro {master pattern} {
    set found [find_macros $master $pattern]
    if {[llength $found] != 1} {
        error "expected one $master matching '$pattern', found [llength $found]"
    }
    return [lindex $found 0]
}

proc put_macro {inst x y orientation} {
    set x [snap $x $::x_grid]
    set y [snap $y $::y_grid]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

set bank_master [lindex $macro_masters 0]
set rows_master [lindex $macro_masters 1]
set msg_master  [lindex $macro_masters 2]

set bank_width    [um [[[ord::get_db] findMaster $bank_master] getWidth]]
set bank_height   [um [[[ord::get_db] findMaster $bank_master] getHeight]]
set rows_width    [um [[[ord::get_db] findMaster $rows_master] getWidth]]
set rows_height   [um [[[ord::get_db] findMaster $rows_master] getHeight]]
set msg_width     [um [[[ord::get_db] findMaster $msg_master] getWidth]]
set msg_height    [um [[[ord::get_db] findMaster $msg_master] getHeight]]

# ----------------------------------------------------------------------------
# Bank pairs
# ----------------------------------------------------------------------------
# Every macro has its pins on the west edge in R0. A pair puts an MY macro
# west of an R0 macro, so both pin edges face the channel between them. The
# posterior macro, which the output unit reads as well, takes the side
# nearer the crossbar. Four pairs span the width along the south edge, with
# a corridor beside each column and a gap between the south pairs.
set pair_channel [expr {($core_width - 2 * $corridor_min - $south_gap) / 4.0 - 2 * $bank_width}]
set pair_channel [expr {floor(min($pair_channel, $pair_channel_max) / $x_grid) * $x_grid}]
if {$pair_channel < $pair_channel_min} {
    error "floorplan: core width [format %.1f $core_width] um leaves [format %.1f $pair_channel] um pair channels"
}
set pair_width [expr {2 * $bank_width + $pair_channel}]
puts [format "Floorplan: %.2f um pair channels" $pair_channel]

proc put_pair {pair x y inner_side} {
    set posterior [find_macro $::bank_master "pair\[_\\\[\]?${pair}\[^0-9\].*posterior"]
    set levels    [find_macro $::bank_master "pair\[_\\\[\]?${pair}\[^0-9\].*levels"]
    if {$inner_side eq "east"} {
        set west $levels
        set east $posterior
    } else {
        set west $posterior
        set east $levels
    }
    put_macro $west $x $y MY
    put_macro $east [expr {$x + $::bank_width + $::pair_channel}] $y R0
}

# The check-row macros stand above the east column where their height fits
# over it. The gap between stacked pairs carries the wires of both channel
# mouths out to the centre, so it gets whatever height that leaves.
set rows_span  [expr {3 * $rows_width + 2 * $rows_channel}]
set spare      [expr {$core_height - 2 * $bank_height - $row_gap - $rows_height - $top_clearance}]
set rows_above [expr {$spare >= $stack_gap_min}]
if {$rows_above} {
    set pair_stack_gap [expr {floor(min($spare, $stack_gap_max) / $y_grid) * $y_grid}]
} else {
    set pair_stack_gap $stack_gap_max
}
set column_top [expr {$core_y0 + 2 * $bank_height + $pair_stack_gap}]
puts [format "Floorplan: %.2f um between stacked pairs" $pair_stack_gap]

# West column, pair 0 at the south edge
put_pair 0 $core_x0 $core_y0 east
put_pair 1 $core_x0 [expr {$core_y0 + $bank_height + $pair_stack_gap}] east

# East column, pair 4 at the south edge
set east_x [expr {$core_x1 - $pair_width}]
put_pair 4 $east_x $core_y0 west
put_pair 5 $east_x [expr {$core_y0 + $bank_height + $pair_stack_gap}] west

# South pairs back to back in the middle, leaving two corridors beside the
# columns for the wires of pairs 0 and 4, which have no other way north.
set south_span [expr {$east_x - ($core_x0 + $pair_width)}]
set corridor   [expr {($south_span - 2 * $pair_width - $south_gap) / 2.0}]
if {$corridor < $corridor_min} {
    error "floorplan: core width [format %.1f $core_width] um leaves [format %.1f $corridor] um corridors beside the south pairs"
}
puts [format "Floorplan: %.2f um corridors beside the south pairs" $corridor]
put_pair 2 [expr {$core_x0 + $pair_width + $corridor}] $core_y0 east
put_pair 3 [expr {$core_x0 + 2 * $pair_width + $corridor + $south_gap}] $core_y0 west

# ----------------------------------------------------------------------------
# Message and check-row macros
# ----------------------------------------------------------------------------
# The message macros stand in facing pairs (decoders 0 and 1, decoders 2 and
# 3) under the north band, so that each decoder lies between its message
# macro and the crossbar, and the crossbar keeps the height between the bank
# columns. Where the check-row macros do not fit above the east column, they
# stand at the east end of this row, in reach of every decoder.
set messages {}
foreach inst [find_macros $msg_master {u_messages}] {
    if {![regexp {decoder[_\[]?([0-9])} [plain_name $inst] -> decoder]} {
        error "floorplan: no decoder index in [$inst getName]"
    }
    lappend messages [list $decoder $inst]
}
set messages [lsort -integer -index 0 $messages]
set decoders [llength $messages]
if {$decoders < 2 || $decoders > 4} {
    error "floorplan: found $decoders message macros, expected 2 to 4"
}

set group_width [expr {2 * $msg_width + $message_channel}]
set groups      [expr {($decoders + 1) / 2}]
set span        [expr {$groups * $group_width + ($groups - 1) * $message_gap}]
set message_y   [expr {$core_y1 - $message_clearance - $msg_height}]

# The check-row macros reach below the column tops, so they keep between the
# columns. The message macros may pass over a column where they clear it.
if {$rows_above} {
    set rows_x [expr {$core_x1 - $rows_span}]
    set rows_y [expr {$column_top + $row_gap}]
} else {
    set rows_x [expr {$east_x - $message_gap - $rows_span}]
    set rows_y [expr {$core_y1 - $message_clearance - $rows_height}]
}
set east_bound [expr {$rows_x - $message_gap}]
if {$message_y >= $column_top + $row_gap} {
    set west_bound [expr {$core_x0 + $message_gap}]
} else {
    set west_bound [expr {$core_x0 + $pair_width + $message_gap}]
}
set x [expr {min(($core_x0 + $core_x1 - $span) / 2.0, $east_bound - $span)}]
if {$x < $west_bound} {
    error "floorplan: the message macros need [format %.1f $span] um, [format %.1f [expr {$east_bound - $west_bound}]] um are free"
}
for {set group 0} {$group < $groups} {incr group} {
    set west [lindex $messages [expr {2 * $group}] 1]
    set east [lindex $messages [expr {2 * $group + 1}] 1]
    put_macro $west $x $message_y MY
    if {$east ne ""} {
        put_macro $east [expr {$x + $msg_width + $message_channel}] $message_y R0
    }
    set x [expr {$x + $group_width + $message_gap}]
}

put_macro [find_macro $rows_master {rows[_\[]?0[^0-9]}] $rows_x $rows_y MY
put_macro [find_macro $rows_master {rows[_\[]?1[^0-9]}] [expr {$rows_x + $rows_width + $rows_channel}] $rows_y R0
put_macro [find_macro $rows_master {rows[_\[]?2[^0-9]}] [expr {$rows_x + 2 * $rows_width + 2 * $rows_channel}] $rows_y R0
puts "Floorplan: check-row macros [expr {$rows_above ? {above the east column} : {at the east end of the message row}}]"

# All placed, inside the core, apart
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![$inst isPlaced]} { error "floorplan: macro [plain_name $inst] left unplaced" }
    set box [$inst getBBox]
    if {[um [$box xMin]] < $core_x0 - 1e-3 || [um [$box yMin]] < $core_y0 - 1e-3 ||
        [um [$box xMax]] > $core_x1 + 1e-3 || [um [$box yMax]] > $core_y1 + 1e-3} {
        error "floorplan: macro [plain_name $inst] lies outside the core"
    }
    foreach other $macros {
        set near [$other getBBox]
        if {[$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] &&
            [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
            error "floorplan: macros [plain_name $inst] and [plain_name $other] overlap"
        }
    }
    lappend macros $inst
}
puts "Floorplan: [llength $macros] macros placed"

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# Rows are cut around every macro, by the pin halo beside it and the corner
# halo above and below it, which also clears the corners of the pin edge.
# Soft blockages keep the placer out of the mouths of the channels that pin
# edges face, so that their wires can leave.
proc pin_edge {inst} {
    if {[$inst getOrient] in {MY R180}} { return east }
    return west
}

proc blockage {x0 y0 x1 y1} {
    set x0 [expr {max($x0, $::core_x0)}]
    set y0 [expr {max($y0, $::core_y0)}]
    set x1 [expr {min($x1, $::core_x1)}]
    set y1 [expr {min($y1, $::core_y1)}]
    if {$x1 - $x0 < 0.1 || $y1 - $y0 < 0.1} return
    create_blockage -region [list $x0 $y0 $x1 $y1] -soft
}

# Channel mouths: the open ends of every gap that a pin edge faces, flared
# over the macro corners beside them
proc channel_mouths {west east} {
    set wbox [$west getBBox]
    set ebox [$east getBBox]
    set x0 [um [$wbox xMax]]
    set x1 [um [$ebox xMin]]
    set y0 [expr {max([um [$wbox yMin]], [um [$ebox yMin]])}]
    set y1 [expr {min([um [$wbox yMax]], [um [$ebox yMax]])}]
    set x0 [expr {$x0 - $::mouth_flare}]
    set x1 [expr {$x1 + $::mouth_flare}]
    blockage $x0 [expr {$y0 - $::mouth_depth}] $x1 $y0
    blockage $x0 $y1 $x1 [expr {$y1 + $::mouth_depth}]
}

foreach west $macros {
    if {[pin_edge $west] ne "east"} continue
    set wbox [$west getBBox]
    set best ""
    foreach east $macros {
        set ebox [$east getBBox]
        if {[$ebox xMin] < [$wbox xMax]} continue
        if {[$ebox yMin] >= [$wbox yMax] || [$ebox yMax] <= [$wbox yMin]} continue
        if {$best eq "" || [$ebox xMin] < [[$best getBBox] xMin]} { set best $east }
    }
    if {$best ne ""} { channel_mouths $west $best }
}
foreach east $macros {
    if {[pin_edge $east] ne "west"} continue
    set ebox [$east getBBox]
    set best ""
    foreach west $macros {
        set wbox [$west getBBox]
        if {[$wbox xMax] > [$ebox xMin]} continue
        if {[$wbox yMin] >= [$ebox yMax] || [$wbox yMax] <= [$ebox yMin]} continue
        if {$best eq "" || [$wbox xMax] > [[$best getBBox] xMax]} { set best $west }
    }
    if {$best ne "" && [pin_edge $best] ne "east"} { channel_mouths $best $east }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
proc track_x {layer x} {
    set grid [[$::block findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridX]
    return [nearest_track $grid $x]
}

proc track_y {layer y} {
    set grid [[$::block findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridY]
    return [nearest_track $grid $y]
}

proc nearest_track {grid value} {
    set target [expr {round($value * $::dbu)}]
    set best [lindex $grid 0]
    foreach track $grid {
        if {abs($track - $target) < abs($best - $target)} { set best $track }
    }
    return [um $best]
}

set north_names [expand_pins $north_pins]
set span  [expr {$die_width - 2 * $north_pin_margin}]
set step  [expr {$span / ([llength $north_names] - 1)}]
set index 0
foreach name $north_names {
    set x [track_x $north_pin_layer [expr {$north_pin_margin + $index * $step}]]
    place_pin -pin_name $name -layer $north_pin_layer -location [list $x $die_height] -force_to_die_boundary
    incr index
}

# West pins lie above the west column, clear of the bank macros
set west_names [expand_pins $west_pins]
set top    [expr {$die_height - $west_pin_margin}]
set bottom [expr {$column_top + $west_pin_margin}]
set step   [expr {($top - $bottom) / ([llength $west_names] - 1)}]
set index  0
foreach name $west_names {
    set y [track_y $west_pin_layer [expr {$top - $index * $step}]]
    place_pin -pin_name $name -layer $west_pin_layer -location [list 0 $y] -force_to_die_boundary
    incr index
}

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} {
    error "floorplan: ports without a place: [lrange $unplaced 0 9]"
}
puts "Floorplan: [llength $north_names] pins north, [llength $west_names] pins west"

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
tapcell \
    -tapcell_master $tap_master \
    -endcap_master  $tap_master \
    -distance       $tap_distance \
    -halo_width_x   $halo_pin \
    -halo_width_y   $halo_corner

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
# Every DFFHQN becomes the SDFH of its drive and flavour. SDFH has QN only, so
# the data function stays the same and each chain stage inverts in shift.
set scan_en_net [[$block findBTerm scan_en] getNet]
if {$scan_en_net eq "NULL"} {
    set scan_en_net [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_en_net
}

# The scan twin has two more pins, so each flop is rebuilt under its own name.
set swapped 0
set others  {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $name -> drive flavor]} {
        set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavor]
        if {$scan_master eq "NULL"} { error "scan: no SDFHx${drive}_ASAP7_75t_$flavor" }
        set inst_name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} {
            lappend nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
        foreach {pin net} $nets {
            if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
        }
        [$scan_inst findITerm SE] connect $scan_en_net
        incr swapped
    } elseif {[regexp {^(DFF|DHL|DLL|SDF)} $name]} {
        lappend others "[$inst getName] ($name)"
    }
}
if {[llength $others]} {
    error "scan: [llength $others] registers have no scan twin, such as [lrange $others 0 4]"
}

# Clock gates take their test enable straight from scan_en
set gates 0
foreach inst [$block getInsts] {
    if {[regexp {^ICGx} [[$inst getMaster] getName]]} {
        [$inst findITerm SE] connect $scan_en_net
        incr gates
    }
}
puts "Scan: $swapped flops swapped to SDFH, $gates clock gates on scan_en"

# ----------------------------------------------------------------------------
# Pair registers
# ----------------------------------------------------------------------------
# The address, write and read registers of each bank pair are held in the
# channel between its two macros. The region is inclusive, so that repair
# and hold buffers on the macro pins can join them there.
proc pair_prefix {pair} {
    set macro [find_macro $::bank_master "pair\[_\\\[\]?${pair}\[^0-9\].*posterior"]
    set name [plain_name $macro]
    if {![regexp {^(.*\.)[^.]*posterior[^.]*\.[^.]*$} $name -> prefix]} {
        error "floorplan: no pair prefix in $name"
    }
    return [list $prefix $macro]
}

for {set pair 0} {$pair < 6} {incr pair} {
    lassign [pair_prefix $pair] prefix macro
    set partner [find_macro $bank_master "pair\[_\\\[\]?${pair}\[^0-9\].*levels"]
    set boxes [lsort -integer -index 0 [list \
        [list [[$macro getBBox] xMin] [[$macro getBBox] xMax] [[$macro getBBox] yMin] [[$macro getBBox] yMax]] \
        [list [[$partner getBBox] xMin] [[$partner getBBox] xMax] [[$partner getBBox] yMin] [[$partner getBBox] yMax]]]]
    set x0 [expr {[lindex $boxes 0 1] + round($halo_pin * $dbu)}]
    set x1 [expr {[lindex $boxes 1 0] - round($halo_pin * $dbu)}]
    set y0 [lindex $boxes 0 2]
    set y1 [lindex $boxes 0 3]

    set region [odb::dbRegion_create $block "pair_${pair}_channel"]
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region "pair_${pair}_registers"]
    set members 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set name [plain_name $inst]
        if {[string first $prefix $name] == 0 && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
            $group addInst $inst
            incr members
        }
    }
    if {$members == 0} { error "floorplan: no registers under $prefix" }
    puts [format "Floorplan: pair %d channel holds %d registers of %s" $pair $members $prefix]
}

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------
report_design_area
write_checkpoint_files 2_floorplan
