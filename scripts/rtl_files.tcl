package require json

lassign $argv what level

set path designs/$level.json
if {[file exists $path]} {
  set channel [open $path]
  set design [json::json2dict [read $channel]]
  close $channel
  set top [dict get $design top]
  set files [dict get $design files]
} else {
  set top $level
  set files [list rtl/common/fae_pkg.sv]
  foreach file [lsort [glob -nocomplain rtl/common/*.sv rtl/bank/*.sv]] {
    if {$file ni $files} { lappend files $file }
  }
  if {$level eq "fae_top"} {
    lappend files {*}[lsort [glob -nocomplain rtl/top/*.sv]]
  }
}

switch $what {
  top { puts $top }
  files { puts [join $files \n] }
  default { error "usage: tclsh scripts/rtl_files.tcl top|files LEVEL" }
}
