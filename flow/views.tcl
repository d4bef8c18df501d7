source flow/asap7.tcl
source flow/$::env(LEVEL).tcl
set corner $::env(CORNER)
set views $::env(BUILD)/views

# One corner a session, because with several corners loaded the timing model takes
# the slow clock-to-output at every corner.
read_libraries $corner
read_db $::env(BUILD)/3_place.odb
read_sdc constraints/$::env(LEVEL).views.sdc
source $kit/setRC.tcl
estimate_parasitics -placement

# TIMING MODEL
set model $views/$::env(LEVEL)_$corner.lib
write_timing_model -library_name $::env(LEVEL)_$corner -cell_name $::env(LEVEL) $model

# Without a clock tree the model takes the delay of the unbuffered clock gates (about
# 1 ns at SS) as the clock's latest path into the partition, and the top's ideal clock
# subtracts that from every arc. The arcs are measured from an ideal clock, so the path
# is written as zero until the views come from a database with its tree.
set channel [open $model]
set text [read $channel]
close $channel
set count [regsub -all {(timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[^"]*("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[^"]*"} \
  $text {\10.00000\20.00000"} text]
if {$count != 1} {
  error "found $count clock tree paths in $model, expected 1"
}
set channel [open $model w]
puts -nonewline $channel $text
close $channel

# ABSTRACT
# Every layer that the partition uses is blocked whole, so the top routes over it on M7 only.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(LEVEL).lef
}
