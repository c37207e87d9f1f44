# Hand-off timing read

source flow/settings.tcl
source flow/scripts/libraries.tcl

set folder $::env(HANDOFF)
set design $::env(DESIGN)
set mode $::env(MODE)
set corner $::env(CORNER)
set role [dict get {SS slow TT typical FF fast} $corner]

# Read the corner's cells, and at the top the SRAMs and the handed-off tile
foreach file [cell_library_files $corner] {
    read_liberty $file
}
if {$design eq "ciu_top"} {
    foreach file [glob $lib_dir/fakeram7_64x256.lib $lib_dir/fakeram_256x64.lib] {
        read_liberty $file
    }
    read_liberty $folder/ciu_tile/ciu_tile_$role.lib
}
puts "Handoff timing: libraries read"

# Link the netlist and read the plain constraints alone, then the parasitics
read_verilog $folder/$design/$design.v
link_design $design
read_sdc $folder/$design/$design.$mode.sdc
read_spef $folder/$design/$design.$corner.spef
puts "Handoff timing: $design $mode $corner read"

# Report the worst path of each kind
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "Handoff timing: %s %s %s setup %.1f ps, hold %.1f ps" $design $mode $corner $setup $hold]
