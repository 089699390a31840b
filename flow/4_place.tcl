# ============================================================================
# 4_place.tcl : placement and scan stitching
# ============================================================================

source [file join [file dirname [file normalize [info script]]] settings.tcl]
source [file join $flow_dir scan.tcl]
set_thread_count $threads

read_physical
read_libraries slow
read_db [file join $build_dir 3_pdn.odb]
repair_settings
read_constraints
set_dont_use $dont_use

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

set_routing_resources

# ----------------------------------------------------------------------------
# Decoder fences
# ----------------------------------------------------------------------------
# Only registers and macros carry their unit's name, so every other cell
# takes the unit that most of its loads have, level by level, and then that
# of its drivers.
if {[llength $decoder_fences]} {
    array set owner {}
    foreach inst [$block getInsts] {
        if {[regexp {^([^.]+)\.} [plain_name $inst] -> unit]} { set owner($inst) $unit }
    }

    foreach direction {back forward} {
        set frontier [array names owner]
        while {[llength $frontier]} {
            array unset votes
            foreach inst $frontier {
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                    if {$direction eq "back" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
                    foreach other [$net getITerms] {
                        if {$direction eq "back" ? ![$other isOutputSignal] : ![$other isInputSignal]} continue
                        set neighbour [$other getInst]
                        if {[info exists owner($neighbour)] || [[$neighbour getMaster] isBlock]} continue
                        incr votes($neighbour,$owner($inst))
                    }
                }
            }
            array unset best
            foreach key [lsort [array names votes]] {
                lassign [split $key ,] neighbour unit
                if {![info exists best($neighbour)] || $votes($key) > [lindex $best($neighbour) 1]} {
                    set best($neighbour) [list $unit $votes($key)]
                }
            }
            set frontier {}
            foreach neighbour [array names best] {
                set owner($neighbour) [lindex $best($neighbour) 0]
                lappend frontier $neighbour
            }
        }
    }

    # Bands between the message macros and the check-row column
    set messages {}
    set rows_west {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [plain_name $inst]
        if {[regexp {^g_decoder\[(\d+)\]\..*u_messages} $name -> decoder]} {
            dict set messages $decoder [$inst getBBox]
        } elseif {[string match u_check_store.* $name]} {
            set west [[$inst getBBox] xMin]
            if {$rows_west eq "" || $west < $rows_west} { set rows_west $west }
        }
    }
    if {[lsort [dict keys $messages]] ne {0 1} || $rows_west eq ""} {
        error "fences: need the message macros of decoders 0 and 1 and the check-row macros"
    }
    set halo   [expr {round($halo_pin * $dbu)}]
    set east   [expr {$rows_west - $halo}]
    set middle [expr {[[dict get $messages 1] xMax] + $halo}]
    set south  [[dict get $messages 0] yMin]
    set bottom [expr {$south - round($fence_depth * $dbu)}]
    set split  [expr {$bottom + round($fence_split * $dbu)}]
    set top    [expr {[[$block getCoreArea] yMax] - round($fence_top_clear * $dbu)}]
    set bands [dict create \
        0 [list [list [[dict get $messages 0] xMin] $bottom $middle $south] [list $middle $bottom $east $split]] \
        1 [list [list $middle $split $east $top]]]

    foreach decoder $decoder_fences {
        set region [odb::dbRegion_create $block decoder_${decoder}_fence]
        $region setRegionType EXCLUSIVE
        foreach box [dict get $bands $decoder] {
            odb::dbBox_create $region {*}$box
        }
        set group [odb::dbGroup_create $region decoder_$decoder]
        set members 0
        set area 0.0
        foreach inst [array names owner] {
            if {$owner($inst) ne "g_decoder\[$decoder\]" || [[$inst getMaster] isBlock]} continue
            $group addInst $inst
            incr members
            set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu * $dbu)}]
        }
        set room 0.0
        foreach box [dict get $bands $decoder] {
            lassign $box x0 y0 x1 y1
            set room [expr {$room + ($x1 - $x0) * ($y1 - $y0) / double($dbu * $dbu)}]
        }
        puts [format "Fence: decoder %d holds %d cells, %.0f um2 in %.0f um2 (%.0f%%)" \
            $decoder $members $area $room [expr {100.0 * $area / $room}]]
        if {$members == 0} { error "fences: no cell of decoder $decoder" }
    }
}

# ----------------------------------------------------------------------------
# Clock strips
# ----------------------------------------------------------------------------
# A strip down the middle of each channel between macros is kept free of
# logic, so that the leaf buffers of the clock tree find room beside their
# registers. The clock stage removes the blockages before the tree is built.
source [file join $flow_dir clock_structure.tcl]
set strip [expr {round($clock_strip_width * $dbu)}]
set strips 0
foreach channel [cs_channels [cs_macro_boxes $block]] {
    lassign $channel x0 y0 x1 y1
    if {$x1 - $x0 < 2 * $strip} continue
    set middle [expr {($x0 + $x1) / 2}]
    odb::dbBlockage_create $block [expr {$middle - $strip / 2}] $y0 [expr {$middle + $strip / 2}] $y1
    incr strips
}
puts "Place: $strips clock strips"

# ----------------------------------------------------------------------------
# First placement
# ----------------------------------------------------------------------------
# Only the flops' places matter here: the chains are stitched in their order,
# and ordered again by clock latency once the tree is built.
global_placement -density $place_density

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Serpentine order over horizontal bands, so that each chain covers one
# stretch of the core and every link is short.
proc serpentine {flops band} {
    set keyed {}
    foreach inst $flops {
        lassign [centre $inst] x y
        set row [expr {int($y / $band)}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

# Hook the chain's last flop to scan_out through a buffer of its own, in
# place of whatever drove the port while it was tied low.
proc drive_scan_out {port net} {
    set out_net [port_net $port]
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} { $iterm disconnect }
    }
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $::scan_out_buffer] [scan_out_buffer_name $port]]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out_net
}

proc stitch {flops first count} {
    set band    [expr {$::scan_band * $::dbu}]
    set ordered [serpentine $flops $band]
    set total   [llength $ordered]
    for {set chain 0} {$chain < $count} {incr chain} {
        set index  [expr {$first + $chain}]
        set start  [expr {$chain * $total / $count}]
        set end    [expr {($chain + 1) * $total / $count - 1}]
        set links  [lrange $ordered $start $end]
        set links  [end_off_first_stage $links $index]

        set net [port_net "scan_in\[$index\]"]
        foreach inst $links {
            [$inst findITerm SI] connect $net
            set net [net_of [$inst findITerm QN]]
        }
        drive_scan_out "scan_out\[$index\]" $net
        puts [format "Scan: chain %2d holds %5d flops, from %s to %s" $index [llength $links] \
            [plain_name [lindex $links 0]] [plain_name [lindex $links end]]]
    }
}

lassign [scan_flops_by_clock] core_flops ring_flops
stitch $core_flops 0 $scan_chains_core
stitch $ring_flops $scan_chains_core $scan_chains_ring

# Tie cells left without loads
foreach inst [$block getInsts] {
    if {![regexp {^TIE} [[$inst getMaster] getName]]} continue
    set used 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} { set used 1 }
        }
    }
    if {!$used} { odb::dbInst_destroy $inst }
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Every switching port meets a buffer of its own, so that the outside load and
# drive are kept off the logic. Clock ports are left to the tree.
buffer_ports -inputs -outputs

# ----------------------------------------------------------------------------
# Timing-driven placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -routability_driven -incremental -density $place_density \
    -routability_target_rc_metric $routing_target

estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# The enable reaches every flop, so it must leave repair as a tree
# of buffers or inverter pairs
set scan_en_buffers 0
set pending [list [[$block findBTerm scan_en] getNet]]
set scan_en_loads 0
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            incr scan_en_buffers
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
            }
        } else {
            incr scan_en_loads
        }
    }
}
puts "Scan: scan_en reaches $scan_en_loads pins through $scan_en_buffers buffers"
if {$scan_en_buffers == 0} { error "scan: scan_en has no buffer tree" }

# ----------------------------------------------------------------------------
# Setup repair on placement parasitics
# ----------------------------------------------------------------------------
# Legalizing the first round moved some of its repeaters up to 230 um out
# of the crowded crossbar core, which left long wires on small drivers
# (slews of 570 ps), so a second round repairs on the legal placement.
foreach round {1 2} {
    repair_timing -setup -setup_margin $setup_margin
    detailed_placement
    estimate_parasitics -placement
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    detailed_placement
    estimate_parasitics -placement
    report_worst_slack -max
}
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------
write_checkpoint_files 4_place
