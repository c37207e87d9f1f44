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
        puts "Scan: chain $scan_in -> $scan_out ($direction) holds [llength $keyed] flip-flops"
    }
}
