# Cell libraries

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# List the standard cell Liberty files of one corner. The FF corner has a
# second, later SIMPLE RVT file with the same cells, so only the first
# release of each group is taken.
proc cell_library_files {corner} {
    global lib_dir vt_flavours
    set files {}
    foreach vt $vt_flavours {
        foreach group {AO_ INVBUF_ OA_ SEQ_ SIMPLE_} {
            set releases [lsort [glob $lib_dir/asap7sc7p5t_${group}${vt}VT_${corner}_nldm_*]]
            lappend files [lindex $releases 0]
        }
    }
    return $files
}

# Read the standard cells at one corner
proc read_cell_libraries {corner} {
    suppress_message STA 1212
    foreach file [cell_library_files $corner] {
        read_liberty $file
    }
}

# Read the standard cells at the slow and the fast corner, for repair of
# setup and hold in one session
proc read_corner_libraries {} {
    global slow_corner fast_corner
    suppress_message STA 1212
    # The FF view of a few RVT XOR, XNOR and half-adder cells has arcs that
    # the SS view lacks. The warnings would read as constraints that match
    # nothing.
    suppress_message STA 1111
    define_corners slow fast
    foreach file [cell_library_files $slow_corner] {
        read_liberty -corner slow $file
    }
    foreach file [cell_library_files $fast_corner] {
        read_liberty -corner fast $file
    }
}

# Read the cell LEFs
proc read_cell_lefs {} {
    global platform_dir vt_flavours
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt $vt_flavours {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
}

# Set the wire parasitics for placement estimates
proc set_wire_parasitics {} {
    global platform_dir
    source $platform_dir/setRC.tcl
    # Estimate clock wires on M5, where the tree is routed, instead of the
    # platform's 51 ohm/um average.
    set_wire_rc -clock -layer M5
}

# Open a stage's input database with its libraries, constraints and parasitics
proc open_stage {} {
    global slow_corner
    read_cell_libraries $slow_corner
    foreach file [split [string trim [expr {[info exists ::env(EXTRA_LIBS)] ? $::env(EXTRA_LIBS) : ""}]]] {
        if {$file ne ""} { read_liberty $file }
    }
    read_db $::env(INPUT)
    read_sdc $::env(SDC)
    set_wire_parasitics
}

# Fail on a supply pin that no net reaches
proc check_supplies {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                incr open
            }
        }
    }
    foreach net {VDD VSS} {
        if {![check_power_grid -net $net]} { incr open }
    }
    if {$open} { error "Power: $open unconnected supply pins or grids" }
    puts "Power: every supply pin is connected"
}

# Read the top's cells, SRAMs and tile views at the slow and the fast corner
proc read_top_corner_libraries {} {
    read_corner_libraries
    foreach file $::env(SRAM_LIBS) {
        read_liberty -corner slow $file
        read_liberty -corner fast $file
    }
    read_liberty -corner slow $::env(TILE_VIEWS)/ciu_tile_slow.lib
    read_liberty -corner fast $::env(TILE_VIEWS)/ciu_tile_fast.lib
}

# With both corners loaded in one session, the generated clock aclk takes
# its latency up to the gate from whichever corner is the more pessimistic
# for the check, at both corners, so setup between clk and aclk read
# -326.7 ps at global route where SS alone read -59.0 ps on placement
# estimates, and hold some 300 ps worse at FF. The flow's two-corner
# sessions leave those crossings out (a flow-only exception: the sign-off
# constraints keep them). The stage top-cross repairs them with one corner
# loaded at a time (top_corner.tcl), as do the routed top's ECO stages
# (eco.tcl with ECO_CORNER), and every top stage from the clock tree on
# reports them with each corner alone.
proc exclude_mixed_corner_crossings {} {
    if {[llength [get_clocks -quiet aclk]] == 0} {
        error "Flow: no clock aclk to leave out of two-corner repair"
    }
    set_false_path -from [get_clocks clk] -to [get_clocks aclk]
    set_false_path -from [get_clocks aclk] -to [get_clocks clk]
}

# Free the scan enable for hold repair, as the shift mode times it, and
# time its setup over three cycles of clk, counted at the launch so that aclk
# registers get three clk cycles too. With the functional budgets the enable
# would have half a cycle at the top and 40% of one in the tile, which its
# path up a column of four tiles can miss and which no mode asks of it.
# Three cycles leave 2,222 ps after the top's 444 ps outside (tile: 2,133 ps
# to its registers and 1,600 ps from scan_en_in to scan_en_out), less than
# the shift mode's 3,500 ps (2,000 ps across the tile), so shift setup stays
# met wherever a repair keeps this setup. Hold stays on the launching edge.
proc release_scan_enable {port} {
    unset_case_analysis [get_ports $port]
    set_multicycle_path -setup -start 3 -from [get_ports $port]
    set_multicycle_path -hold -start 2 -from [get_ports $port]
}

# Read one corner alone, as sign-off times each, with the top's SRAM and
# tile views at the top
proc read_one_corner_libraries {level role} {
    global slow_corner fast_corner
    suppress_message STA 1212
    suppress_message STA 1111
    set corner [expr {$role eq "slow" ? $slow_corner : $fast_corner}]
    foreach file [cell_library_files $corner] {
        read_liberty $file
    }
    if {$level eq "top"} {
        foreach file $::env(SRAM_LIBS) {
            read_liberty $file
        }
        read_liberty $::env(TILE_VIEWS)/ciu_tile_$role.lib
    }
}

# Buffer every data input port that buffer_ports leaves out. buffer_ports
# skips inputs under case analysis, so the scan enable would reach every scan
# flip-flop straight from its port. Each such port gets a buffer beside it,
# and the caller's repair_design, with the case analysis lifted, builds the
# fan-out tree. Returns the number of buffers inserted.
proc buffer_held_ports {buffer} {
    set block [ord::get_db_block]
    set clock_ports {}
    foreach clock [get_clocks -quiet *] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set inserted 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} continue
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set name [$bterm getName]
        if {[lsearch -exact $clock_ports $name] >= 0 || [$net getSigType] eq "CLOCK"} continue
        set loads [$net getITerms]
        if {[llength $loads] == 0} continue
        if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
        set box [$bterm getBBox]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        insert_buffer -buffer_cell $buffer -net [$net getName] -location [list $x $y] \
            -buffer_name port_buffer_$inserted
        puts "Ports: buffer at $name, [llength $loads] loads"
        incr inserted
    }
    return $inserted
}


# The nets that tie cells drive
proc tie_net_names {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match TIE* [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend names [[$iterm getNet] getName]
            }
        }
    }
    return $names
}

# One tie cell for each load, beside it
proc split_tie_fanout {} {
    global tie_lo_port tie_hi_port
    repair_tie_fanout -separation 0.5 $tie_lo_port
    repair_tie_fanout -separation 0.5 $tie_hi_port
}
