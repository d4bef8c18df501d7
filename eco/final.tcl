source flow/asap7.tcl
package require fileutil
source flow/$::env(LEVEL).tcl
source eco/$::env(LEVEL).tcl
source flow/extraction.tcl
set build $::env(BUILD)

read_libraries slow
read_db $build/eco_close.odb
set_thread_count $::env(NUM_THREADS)

# FILL
set fillers {}
foreach cell $fill_cells {
  foreach vt {L R SL} {
    lappend fillers [regsub {_[A-Z]+$} $cell _$vt]
  }
}
filler_placement $fillers
check_placement -verbose
global_connect

# OUTPUT
# The same files as the base's final stage, under the ECO build folder
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells [concat $fillers $tap_cell] $build/6_final.v
extract_routed $build/6_final.spef

# STREAM SETTINGS
set channel [open $kit/KLayout/asap7.lyt]
set technology [read $channel]
close $channel
set lef_entries {}
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  append lef_entries "<lef-files>[::fileutil::relative [file normalize $build] [file normalize $lef]]</lef-files>"
}
regsub {<lef-files>.*?</lef-files>} $technology $lef_entries technology
set channel [open $build/6_final.lyt w]
puts -nonewline $channel $technology
close $channel

set channel [open $build/6_final.gds_files w]
puts $channel [join $gds_files \n]
close $channel
