set kit $::env(FLOW_HOME)/platforms/asap7

# LAYOUT VIEWS
set tech_lef $kit/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {L R SL} {
  lappend cell_lefs $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set sram_master fakeram_256x128
set macro_lefs [list $kit/lef/$sram_master.lef]
set gds_files [lmap vt {L R SL} {string cat $kit/gds/asap7sc7p5t_28_ ${vt} _220121a.gds}]
set site asap7sc7p5t
set row_height 0.270

# LIBERTY
# The SRAM has a typical view only. It is read after the cells, because the first
# library read sets the session's units (ps and fF).
set macro_libs [list $kit/lib/NLDM/$sram_master.lib]

proc cell_libraries {corner vts} {
  set process [dict get {slow SS typical TT fast FF} $corner]
  set files {}
  foreach vt $vts {
    set name [dict get {L LVT R RVT SL SLVT} $vt]
    lappend files \
      $::kit/lib/NLDM/asap7sc7p5t_SEQ_${name}_${process}_nldm_220123.lib \
      $::kit/lib/NLDM/asap7sc7p5t_INVBUF_${name}_${process}_nldm_220122.lib.gz \
      $::kit/lib/NLDM/asap7sc7p5t_SIMPLE_${name}_${process}_nldm_211120.lib.gz \
      $::kit/lib/NLDM/asap7sc7p5t_AO_${name}_${process}_nldm_211120.lib.gz \
      $::kit/lib/NLDM/asap7sc7p5t_OA_${name}_${process}_nldm_211120.lib.gz
  }
  return $files
}

# CELLS
# Taps every 25 um keep each cell well within the kit's 30 um of a tap.
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set port_buffer {BUFx2_ASAP7_75t_L A Y}
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}

# Fractional-drive cells crowd the pins and DFFHQx4 has no scan twin. Clock gates
# come only from the RTL, and every flop is a DFFHQN or its scan twin.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* ICG* SDFL* DFFL* *DHL* *DLL* DFFASRHQN*}

# Plain flops and their scan twins, by drive and Vt
set scan_twins {}
foreach vt {L R SL} {
  foreach drive {1 2 3} {
    dict set scan_twins DFFHQNx${drive}_ASAP7_75t_$vt SDFHx${drive}_ASAP7_75t_$vt
  }
}

# OPENROAD SESSIONS
# Every stage after the floorplan starts from a checkpoint, the level's functional
# constraints and the wire estimate of the kit. In the flow the scan enable is left
# free, so that its net is buffered and the shift paths are repaired with the rest.
# Reports read a mode's constraints as they are.
proc read_libraries {corner} {
  source $::kit/liberty_suppressions.tcl
  foreach lib [concat [cell_libraries $corner {L R SL}] $::macro_libs] {
    read_liberty $lib
  }
  if {[info exists ::partition_libs]} {
    read_partition_liberty [dict get $::partition_libs $corner]
  }
}

# A partition's timing view of a corner is two libraries: the late one for max analysis
# and the early one, *_min.lib beside it, for min analysis, since a Liberty arc carries one
# clock-to-output table (flow/views.tcl).
proc partition_min_liberty {file} {
  return [file rootname $file]_min.lib
}
proc read_partition_liberty {file {corner ""}} {
  set where [expr {$corner eq "" ? {} : [list -corner $corner]}]
  read_liberty {*}$where -max $file
  read_liberty {*}$where -min [partition_min_liberty $file]
}

proc open_checkpoint {name corner {mode flow}} {
  read_libraries $corner
  read_db $::env(BUILD)/$name.odb
  if {$mode eq "flow"} {
    read_sdc constraints/$::env(LEVEL).func.sdc
    unset_case_analysis [get_ports scan_en]
  } else {
    read_sdc constraints/$::env(LEVEL).$mode.sdc
  }
  source $::kit/setRC.tcl
  set_dont_use $::dont_use
  set_thread_count $::env(NUM_THREADS)
}
