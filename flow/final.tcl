source flow/asap7.tcl
package require fileutil
source flow/$::env(LEVEL).tcl
source flow/extraction.tcl
set build $::env(BUILD)
set reports $build/reports

read_libraries slow
read_db $build/5_5_close.odb
set_thread_count $::env(NUM_THREADS)

# FILL
# Filler cells only. They carry no metal above the rails, so the routed wires stay clean.
# Each gap takes the filler of its neighbours' Vt, so every Vt's fillers are offered.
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
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells [concat $fillers $tap_cell] $build/6_final.v

# EXTRACTION
extract_routed $build/6_final.spef

# STREAM SETTINGS
# KLayout reads the DEF with the LEFs named in its technology file, by paths relative
# to the DEF's folder, so a copy of the kit's file is written beside the DEF.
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
