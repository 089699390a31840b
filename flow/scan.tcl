# ============================================================================
# scan.tcl : scan chain nets and order by clock latency
# ============================================================================

proc net_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [$::block makeNewNetName]]
        $iterm connect $net
    }
    return $net
}

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} { error "scan: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_first_stage {inst} {
    return [regexp "\\m${::scan_sync_first}\\M" [plain_name $inst]]
}

proc scan_out_buffer_name {port} {
    return "scan_out_buffer_[string map {[ _ ] ""} $port]"
}

# A chain must not end on a synchronizer's first stage: the last link that
# is not one moves to the end.
proc end_off_first_stage {links index} {
    set last [llength $links]
    while {$last > 0 && [is_first_stage [lindex $links $last-1]]} { incr last -1 }
    if {$last == 0} { error "scan: chain $index holds only synchronizer first stages" }
    return [concat [lrange $links 0 $last-2] [lrange $links $last end] [list [lindex $links $last-1]]]
}

# Scan flops by clock, checked against the timer's registers
proc scan_flops_by_clock {} {
    set ring_names {}
    foreach cell [get_cells -filter "ref_name =~ SDFH*" [all_registers -clock ring_clk -cells]] {
        dict set ring_names [string map {\\ ""} [get_full_name $cell]] 1
    }
    set ring_flops {}
    set core_flops {}
    foreach inst [$::block getInsts] {
        if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
        if {[dict exists $ring_names [plain_name $inst]]} {
            lappend ring_flops $inst
        } else {
            lappend core_flops $inst
        }
    }
    set core_clocked [llength [get_cells -filter "ref_name =~ SDFH*" [all_registers -clock core_clk -cells]]]
    if {$core_clocked != [llength $core_flops] || [dict size $ring_names] != [llength $ring_flops]} {
        error "scan: [llength $core_flops] and [llength $ring_flops] scan flops, but $core_clocked registers on core_clk and [dict size $ring_names] on ring_clk"
    }
    return [list $core_flops $ring_flops]
}

# ----------------------------------------------------------------------------
# Order by clock latency, after the tree
# ----------------------------------------------------------------------------
# A shift link needs hold delay where its capture flop is clocked later than
# its launch flop. The chains therefore visit the tree's leaves in bands, and
# within a window of neighbouring leaves and within each leaf they go from the
# latest clock to the earliest, so that only the steps between windows can
# need a hold buffer.

# Late arrival of the rising edge at a clock pin, in ps
proc clock_arrival {inst} {
    set pin [get_pins "[$inst getName]/CLK"]
    set value [get_property $pin arrival_max_rise]
    if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
        error "scan: no clock arrival at [plain_name $inst]/CLK"
    }
    return $value
}

proc latency_order {flops band window} {
    set ::scan_arrival {}
    set leaves {}
    foreach inst $flops {
        set net [[$inst findITerm CLK] getNet]
        if {$net eq "NULL"} { error "scan: [plain_name $inst] has no clock" }
        lassign [centre $inst] x y
        set arrival [clock_arrival $inst]
        dict set ::scan_arrival $inst $arrival
        dict lappend leaves [$net getName] [list $arrival $x $y $inst]
    }

    set keyed {}
    dict for {name members} $leaves {
        set sum_x 0.0
        set sum_y 0.0
        set sum_t 0.0
        foreach member $members {
            lassign $member arrival x y
            set sum_t [expr {$sum_t + $arrival}]
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set count [llength $members]
        set x [expr {$sum_x / $count}]
        set row [expr {int(($sum_y / $count) / $band)}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key [expr {$sum_t / $count}] $name]
    }
    set serpentine [lsort -integer -index 0 [lsort -real -index 1 $keyed]]

    set ordered {}
    for {set start 0} {$start < [llength $serpentine]} {incr start $window} {
        set group [lrange $serpentine $start [expr {$start + $window - 1}]]
        foreach leaf [lsort -real -decreasing -index 2 $group] {
            foreach member [lsort -real -decreasing -index 0 [dict get $leaves [lindex $leaf 3]]] {
                lappend ordered [lindex $member 3]
            }
        }
    }
    return $ordered
}

# Net at the first scan input of a chain, behind the port's own buffers
proc chain_head {index} {
    set net [port_net "scan_in\[$index\]"]
    for {set depth 0} {$depth < 16} {incr depth} {
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} { return $net }
            if {[is_repeater $inst]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal]} { set next [$out getNet] }
                }
            }
        }
        if {$next eq "" || $next eq "NULL"} break
        set net $next
    }
    error "scan: no scan input found behind scan_in\[$index\]"
}

# Input behind the last flop of a chain: the first load on the way back from
# the scan_out port whose net carries other loads too, or whose driver is the
# flop. Repeaters that also drive logic stay with the old flop.
proc chain_tail {index} {
    set port [$::block findBTerm "scan_out\[$index\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "scan: no net on scan_out\[$index\]" }
    set load $port
    set net [$port getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            if {[$iterm isInputSignal]} { incr loads }
        }
        incr loads [llength [$net getBTerms]]
        if {$driver eq ""} { error "scan: scan_out\[$index\] has no driver" }
        if {[regexp {^SDFH} [[$driver getMaster] getName]] || $loads > 1 || ![is_repeater $driver]} {
            return [list $load [shared_inversion $net]]
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} { set load $iterm }
        }
        set net [$load getNet]
    }
    error "scan: no flop found behind scan_out\[$index\]"
}

# Inverters between a chain's last flop and a net of its tail that logic
# shares, which the new tail must repeat to keep the chain's polarity
proc shared_inversion {net} {
    set inversion 0
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || [regexp {^SDFH} [[$driver getMaster] getName]]} { return $inversion }
        if {![is_repeater $driver]} { return $inversion }
        if {[regexp {^INV} [[$driver getMaster] getName]]} { set inversion [expr {1 - $inversion}] }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} { set net [$iterm getNet] }
        }
    }
    error "scan: no flop found behind [$net getName]"
}

# Repeaters left without loads once the scan inputs are taken off, back to
# the flop that drove them
proc remove_idle_repeaters {nets} {
    set removed 0
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[llength [$net getBTerms]]} continue
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { incr loads }
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$loads || $driver eq "" || ![is_repeater $driver]} continue
        set input_net ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} { set input_net [$iterm getNet] }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
        if {$input_net ne "" && $input_net ne "NULL"} { lappend nets $input_net }
    }
    return $removed
}

proc restitch {flops first count band window} {
    set ordered [latency_order $flops $band $window]
    set total   [llength $ordered]

    set heads {}
    set tails {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set index [expr {$first + $chain}]
        lappend heads [chain_head $index]
        lappend tails [chain_tail $index]
    }

    set old_nets {}
    foreach inst $flops {
        set iterm [$inst findITerm SI]
        if {[$iterm getNet] ne "NULL"} { dict set old_nets [[$iterm getNet] getName] [$iterm getNet] }
        $iterm disconnect
    }
    foreach item $tails {
        set tail [lindex $item 0]
        if {[$tail getNet] ne "NULL"} { dict set old_nets [[$tail getNet] getName] [$tail getNet] }
        $tail disconnect
    }
    foreach head $heads { dict unset old_nets [$head getName] }
    set removed [remove_idle_repeaters [dict values $old_nets]]

    set skew_steps 0
    for {set chain 0} {$chain < $count} {incr chain} {
        set index [expr {$first + $chain}]
        set start [expr {$chain * $total / $count}]
        set end   [expr {($chain + 1) * $total / $count - 1}]
        set links [end_off_first_stage [lrange $ordered $start $end] $index]

        set net [lindex $heads $chain]
        set previous ""
        foreach inst $links {
            [$inst findITerm SI] connect $net
            if {$previous ne "" && [dict get $::scan_arrival $inst] > [dict get $::scan_arrival $previous]} { incr skew_steps }
            set net [net_of [$inst findITerm QN]]
            set previous $inst
        }
        lassign [lindex $tails $chain] tail inversion
        if {$inversion} {
            set inverter [odb::dbInst_create $::block [[ord::get_db] findMaster $::scan_tail_inverter] "scan_tail_inverter_$index"]
            [$inverter findITerm A] connect $net
            set net [odb::dbNet_create $::block "scan_tail_$index"]
            [$inverter findITerm Y] connect $net
            lassign [centre [lindex $links end]] x y
            $inverter setLocation $x $y
            $inverter setPlacementStatus PLACED
        }
        $tail connect $net
        puts [format "Scan: chain %2d holds %5d flops, from %s to %s" $index [llength $links] \
            [plain_name [lindex $links 0]] [plain_name [lindex $links end]]]
    }
    puts "Scan: $removed repeaters of the first stitch removed, $skew_steps links into a later clock"
}
