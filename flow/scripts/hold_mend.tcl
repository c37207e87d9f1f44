# Hold mend after repair_timing -hold, sourced by top_hold.tcl and, at SS
# alone, by top_corner.tcl
#
# In run top-15 the hold repair stood at -19.3 ps on
# hit_return/hit_out_valid D for 390 of its 400 iterations, and left the
# clock gates' ENA pins of hit_return/output_gate at -10.7 ps, all on paths
# from hit_out_ready. That port has 2.8 ps of setup slack to held_q[2], so
# no delay fits at the port, while its branches to the missed endpoints
# have 80 ps of setup slack or more (the ENA pins 81.6 ps, the OR4 input of
# the path to hit_out_valid 80.4 ps). hit_out_valid's D pin itself has
# 7.0 ps, from rst_n.
#
# For each endpoint still under the hold margin, this walks its worst hold
# path back from the endpoint and puts one buffer ahead of the first input
# pin whose worst setup slack, over every path through it and every loaded
# corner, leaves room for the buffer's late delay at SS. A round mends
# each such pin once, and the rounds repeat until no endpoint is under the
# margin or no path has a pin with room. Endpoints left are printed.

set hold_mend_cell BUFx2_ASAP7_75t_L
# BUFx2's late delay at SS (about 26 ps into 1.5 fF with the derate) and
# the ECO's setup margin (eco_setup_margin, 8 ps)
set hold_mend_setup_room 34.0
set hold_mend_rounds 6

# The input pins of a path from its endpoint back, without ports and
# without the path's first point (a launching register's clock pin). The
# path ends that find_timing_paths returns are freed by the next timing
# query, so a round reads every path before it asks for a slack.
proc hold_mend_path_pins {end} {
    set pins {}
    foreach point [lreverse [lrange [get_property $end points] 1 end]] {
        set pin [get_property $point pin]
        if {[llength [get_ports -quiet [get_full_name $pin]]]} continue
        if {[get_property $pin direction] ne "input"} continue
        lappend pins $pin
    }
    return $pins
}

proc hold_mend_pin {pins room} {
    foreach pin $pins {
        if {[get_property $pin slack_max] >= $room} { return $pin }
    }
    return ""
}

# One buffer ahead of a load pin, made in odb and set at the load's cell
# for the legaliser. insert_buffer stopped with signal 8 inside the
# legaliser's macro test (pointOffMacro) on run top-16's hold database.
proc hold_mend_buffer {pin index} {
    global hold_mend_cell
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $hold_mend_cell]
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    lassign [[$iterm getInst] getLocation] x y
    set inst [odb::dbInst_create $block $master hold_mend_$index]
    $inst setLocation [expr {$x / 54 * 54}] [expr {$y / 270 * 270}]
    $inst setPlacementStatus PLACED
    $inst setSourceType TIMING
    [$inst findITerm A] connect $net
    set feed [odb::dbNet_create $block hold_mend_${index}_net]
    [$inst findITerm Y] connect $feed
    $iterm disconnect
    $iterm connect $feed
}

# The first free buffer number, after the buffers of an earlier mend
proc hold_mend_first_index {} {
    set first 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^hold_mend_([0-9]+)$} [$inst getName] -> number]} {
            set first [expr {max($first, $number + 1)}]
        }
    }
    return $first
}

proc hold_mend {margin} {
    global hold_mend_cell hold_mend_setup_room hold_mend_rounds
    set first [hold_mend_first_index]
    set index $first
    for {set round 0} {$round < $hold_mend_rounds} {incr round} {
        estimate_parasitics -global_routing
        set ends [find_timing_paths -path_delay min -slack_max $margin -group_path_count 200 -endpoint_path_count 1]
        if {![llength $ends]} break
        set paths {}
        foreach end $ends {
            lappend paths [get_full_name [get_property $end endpoint]] [get_property $end slack] [hold_mend_path_pins $end]
        }
        set pins {}
        set names {}
        set stuck {}
        foreach {endpoint slack path_pins} $paths {
            set pin [hold_mend_pin $path_pins $hold_mend_setup_room]
            if {$pin eq ""} {
                lappend stuck [format "%s %.1f" $endpoint $slack]
                continue
            }
            set name [get_full_name $pin]
            if {$name ni $names} {
                lappend names $name
                lappend pins $pin
            }
        }
        puts [format "Hold mend: round %d, %d endpoints under %.1f ps, %d pins to delay, %d without room" \
            $round [llength $ends] $margin [llength $pins] [llength $stuck]]
        foreach line $stuck { puts "Hold mend: no pin with setup room on the path to $line ps" }
        set paths {}
        if {![llength $pins]} break
        global_route -start_incremental
        foreach pin $pins name $names {
            hold_mend_buffer $pin $index
            puts "Hold mend: hold_mend_$index ahead of $name"
            incr index
        }
        detailed_placement
        global_route -end_incremental
    }
    puts "Hold mend: [expr {$index - $first}] buffers"
    return [expr {$index - $first}]
}

# The scan enable's worst hold slack, freed as the shift mode frees it, over
# both path groups (clk and aclk), in ps; the enable is held at 0 again
# afterwards. It replaces the reading in figures.tcl, which took the first
# group's path alone: on run top-23's layout at FF that read -11.4 ps on the
# aclk group where the clk group held -15.8 ps (aclk_gate's test enable).
proc scan_enable_hold_slack {port} {
    release_scan_enable $port
    set worst ""
    foreach path [find_timing_paths -from [get_ports $port] -path_delay min -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    set_case_analysis 0 [get_ports $port]
    return [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
}

# Hold mend on the scan enable's fan-out at FF, with the enable freed by
# the caller. The repairer leaves the enable's misses at FF: on run
# top-23's hold stage database it stood at -98.3 ps on
# registers/s_axi_bvalid SE for 40 of its 50 iterations and ended at
# -45.1 ps, with a setup margin of 400 ps and of 0 alike, and after the SS
# pass -15.8 ps was left on 57 endpoints (aclk_gate's test enable, column
# 0's dispatcher and the AXI4-Lite registers). Those registers are clocked
# behind aclk_gate, later than the strip's mean arrival that the enable's
# input delay starts from. Each round gathers the missed SE and test-enable
# pins by the net that drives them and puts one buffer ahead of each group,
# a hold buffer where the group misses by more than one hold buffer's
# delay at FF. A pin is delayed only where its setup slack at this corner
# exceeds setup_room; the shift mode's 5 ns period leaves the enable far
# more. On run top-23's layout at FF this took the enable from -15.8 to
# +6.4 ps with 12 buffers in three rounds.
set enable_mend_fine BUFx2_ASAP7_75t_L
set enable_mend_coarse HB4xp67_ASAP7_75t_R
set enable_mend_coarse_step 45.0
set enable_mend_rounds 8

proc enable_hold_mend {port margin setup_room} {
    global enable_mend_fine enable_mend_coarse enable_mend_coarse_step enable_mend_rounds
    set block [ord::get_db_block]
    set db [ord::get_db]
    set first [hold_mend_first_index]
    set index $first
    for {set round 0} {$round < $enable_mend_rounds} {incr round} {
        estimate_parasitics -global_routing
        set ends [find_timing_paths -from [get_ports $port] -path_delay min -slack_max $margin \
            -group_path_count 5000 -endpoint_path_count 1]
        if {![llength $ends]} break
        # Read every path before the next timing query frees them
        set missed {}
        foreach end $ends {
            lappend missed [get_property $end endpoint] [get_property $end slack]
        }
        set count [llength $ends]
        set ends {}
        # Group the missed pins by their net
        set groups [dict create]
        set stuck 0
        foreach {pin slack} $missed {
            if {[get_property $pin slack_max] < $setup_room} {
                puts [format "Enable mend: %s misses hold by %.1f ps, setup slack %.1f ps leaves no room" \
                    [get_full_name $pin] [expr {-$slack}] [get_property $pin slack_max]]
                incr stuck
                continue
            }
            set iterm [sta::sta_to_db_pin $pin]
            set net [$iterm getNet]
            set key [$net getName]
            if {![dict exists $groups $key]} { dict set groups $key [list $net {} 1e9] }
            lassign [dict get $groups $key] net iterms worst
            lappend iterms $iterm
            dict set groups $key [list $net $iterms [expr {min($worst, $slack)}]]
        }
        puts [format "Enable mend: round %d, %d endpoints under %.1f ps on %d nets, %d without room" \
            $round $count $margin [dict size $groups] $stuck]
        if {![dict size $groups]} break
        global_route -start_incremental
        dict for {key group} $groups {
            lassign $group net iterms worst
            set need [expr {$margin - $worst}]
            set master_name [expr {$need > $enable_mend_coarse_step ? $enable_mend_coarse : $enable_mend_fine}]
            set sum_x 0
            set sum_y 0
            foreach iterm $iterms {
                lassign [[$iterm getInst] getLocation] x y
                incr sum_x $x
                incr sum_y $y
            }
            set x [expr {$sum_x / [llength $iterms]}]
            set y [expr {$sum_y / [llength $iterms]}]
            set inst [odb::dbInst_create $block [$db findMaster $master_name] hold_mend_$index]
            $inst setLocation [expr {$x / 54 * 54}] [expr {$y / 270 * 270}]
            $inst setPlacementStatus PLACED
            $inst setSourceType TIMING
            [$inst findITerm A] connect $net
            set feed [odb::dbNet_create $block hold_mend_${index}_net]
            [$inst findITerm Y] connect $feed
            foreach iterm $iterms {
                $iterm disconnect
                $iterm connect $feed
            }
            puts [format "Enable mend: hold_mend_%d (%s) ahead of %d pins of %s, worst %.1f ps" \
                $index $master_name [llength $iterms] $key $worst]
            incr index
        }
        detailed_placement
        global_route -end_incremental
    }
    puts "Enable mend: [expr {$index - $first}] buffers"
    return [expr {$index - $first}]
}
