# Scan insertion on the database

# Replace every DFFHQN by the SDFH of the same drive and flavour, with its
# scan enable on the enable port's net. SI stays open until stitching.
proc swap_scan_flops {enable_port} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable_net [[$block findBTerm $enable_port] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(\w+)$} $name -> drive flavour]} continue
        set master [$db findMaster SDFH${drive}_ASAP7_75t_$flavour]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        set inst_name [$inst getName]
        set location [$inst getLocation]
        set status [$inst getPlacementStatus]
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $master $inst_name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
        }
        [$scan findITerm SE] connect $enable_net
        if {$status ne "NONE"} {
            $scan setLocation {*}$location
            $scan setPlacementStatus $status
        }
        incr swapped
    }
    puts "Scan: replaced $swapped flip-flops by SDFH"
    return $swapped
}

# Connect a port to a net, and drop a tie cell that is left without loads
proc move_port_to_net {port net} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
    if {$old eq "NULL" || [llength [$old getBTerms]] > 0} return
    set loads 0
    set drivers {}
    foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers $iterm } else { incr loads }
    }
    if {$loads == 0} {
        foreach iterm $drivers {
            set inst [$iterm getInst]
            if {[string match TIE* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
        }
        odb::dbNet_destroy $old
    }
}

# Put a buffer between an output port and its net, at the cell that drives
# the net, so that the port's load and wire are not on that cell's output
# (the chain's last flip-flop also drives its own logic). Placement
# legalizes it.
proc buffer_output_port {port buffer_cell driver} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    set master [[ord::get_db] findMaster $buffer_cell]
    if {$master eq "NULL"} { error "Scan: no cell $buffer_cell" }
    set name [string map {[ _ ] _} $port]
    set inst [odb::dbInst_create $block $master ${name}_buffer]
    set out [odb::dbNet_create $block ${name}_buffered]
    $bterm disconnect
    $bterm connect $out
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $net }
        if {[$iterm isOutputSignal]} { $iterm connect $out }
    }
    $inst setLocation {*}[$driver getLocation]
    $inst setPlacementStatus PLACED
}

# Stitch the scan flops into chains by location. Each chain takes one strip
# of the outline, from left to right, and runs north (up) or south (down)
# through it in rows, turning at the end of each row.
proc stitch_scan_chains {chains} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lassign [$inst getLocation] x y
            lappend flops [list $inst $x $y]
        }
    }
    set flops [lsort -integer -index 1 $flops]
    set count [llength $flops]
    set chain_count [llength $chains]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set start 0
    set index 0
    foreach chain $chains {
        lassign $chain scan_in scan_out direction
        set end [expr {($index + 1) * $count / $chain_count}]
        set members [lrange $flops $start [expr {$end - 1}]]
        set start $end
        incr index

        # Order the strip in rows of four cell rows, snaking
        set keyed {}
        foreach flop $members {
            lassign $flop inst x y
            set band [expr {$y / (4 * $row_height)}]
            if {$direction eq "south"} { set band [expr {-$band}] }
            set key [expr {$band % 2 ? -$x : $x}]
            lappend keyed [list $inst $band $key]
        }
        set keyed [lsort -integer -index 2 $keyed]
        set keyed [lsort -integer -index 1 $keyed]

        # Connect SI to the previous flop's QN, starting at the port
        set input_net [[$block findBTerm $scan_in] getNet]
        if {$input_net eq "NULL"} {
            set input_net [odb::dbNet_create $block $scan_in]
            [$block findBTerm $scan_in] connect $input_net
        }
        set previous $input_net
        foreach item $keyed {
            set inst [lindex $item 0]
            set si [$inst findITerm SI]
            if {[$si getNet] ne "NULL"} { $si disconnect }
            $si connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
                [$inst findITerm QN] connect $previous
            }
        }
        move_port_to_net $scan_out $previous
        buffer_output_port $scan_out $::port_buffer_cell [lindex $keyed end 0]
        puts "Scan: chain $scan_in -> $scan_out ($direction) holds [llength $keyed] flip-flops"
    }
}

# Follow a net back through buffers to the port that drives it
proc driving_port {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} break
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# Stitch the strip's scan flops into the chains of the tile columns. Each
# chain is a port, a tile and that tile's scan input, listed from west to
# east. The flops are shared out evenly in order of x, and each share runs
# from the port's net in bands from south to north, so that it ends in the
# band under the array, beside the tile's pin.
proc stitch_top_scan_chains {chains} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lassign [$inst getLocation] x y
            lappend flops [list $inst $x $y]
        }
    }
    set flops [lsort -integer -index 1 $flops]
    set count [llength $flops]
    set chain_count [llength $chains]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set start 0
    set index 0
    set stitched 0
    foreach chain $chains {
        lassign $chain scan_in tile_name tile_pin
        set end [expr {($index + 1) * $count / $chain_count}]
        set members [lrange $flops $start [expr {$end - 1}]]
        set start $end
        incr index

        # Find the tile's scan input and the net that feeds it from the port
        set tile [$block findInst $tile_name]
        if {$tile eq "NULL"} { error "Scan: no tile $tile_name" }
        set target [$tile findITerm $tile_pin]
        set input_net [$target getNet]
        if {$input_net eq "NULL" || [driving_port $input_net] ne $scan_in} {
            error "Scan: $tile_name/$tile_pin is not fed from $scan_in"
        }
        lassign [$target getAvgXY] found target_x target_y
        if {!$found} { lassign [$tile getLocation] target_x target_y }

        # Make bands about as tall as the flops' spacing times three, so
        # that the steps along a band and across it are balanced
        set x_min [lindex $members 0 1]
        set x_max [lindex $members end 1]
        set y_min [lindex [lsort -integer -index 2 $members] 0 2]
        set y_max [lindex [lsort -integer -index 2 $members] end 2]
        set spread [expr {sqrt(3.0 * max(1, $x_max - $x_min) * max(1, $y_max - $y_min) / max(1, [llength $members]))}]
        set band_height [expr {max(1, round($spread / $row_height)) * $row_height}]
        set top_band [expr {$y_max / $band_height}]
        set last_east [expr {$target_x >= ($x_min + $x_max) / 2}]

        # Order the share in bands, snaking so that the top band runs to the pin
        set keyed {}
        foreach flop $members {
            lassign $flop inst x y
            set band [expr {$y / $band_height}]
            set east [expr {(($top_band - $band) % 2 == 0) == $last_east}]
            lappend keyed [list $inst $band [expr {$east ? $x : -$x}]]
        }
        set keyed [lsort -integer -index 2 $keyed]
        set keyed [lsort -integer -index 1 $keyed]

        # Splice the share between the port's net and the tile's pin
        $target disconnect
        set previous $input_net
        set wire 0
        set last_x ""
        foreach item $keyed {
            set inst [lindex $item 0]
            set si [$inst findITerm SI]
            if {[$si getNet] ne "NULL"} { $si disconnect }
            $si connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
                [$inst findITerm QN] connect $previous
            }
            lassign [$inst getLocation] x y
            if {$last_x ne ""} { set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}] }
            set last_x $x
            set last_y $y
        }
        $target connect $previous
        set wire [expr {$wire + abs($target_x - $last_x) + abs($target_y - $last_y)}]
        set dbu [$block getDefUnits]
        incr stitched [llength $keyed]
        puts [format "Scan: chain %s -> %s/%s holds %d strip flip-flops, %.2f um bands, %.0f um between them" \
            $scan_in $tile_name $tile_pin [llength $keyed] [expr {double($band_height) / $dbu}] [expr {double($wire) / $dbu}]]
    }

    # Check that every scan flop is in a chain and shifts on scan_en
    set open_si 0
    set other_enable 0
    foreach flop $flops {
        set inst [lindex $flop 0]
        if {[[$inst findITerm SI] getNet] eq "NULL"} { incr open_si }
        if {[driving_port [[$inst findITerm SE] getNet]] ne "scan_en"} { incr other_enable }
    }
    if {$stitched != $count || $open_si || $other_enable} {
        error "Scan: $stitched of $count flops stitched, $open_si SI open, $other_enable SE not on scan_en"
    }
    puts "Scan: all $count strip flip-flops are stitched, and every SE is on scan_en"
}
