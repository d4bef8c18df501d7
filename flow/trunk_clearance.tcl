# TRUNK CLEARANCE
# The kit's spacing table asks 0.072 um beside a 0.160 um wire on M6 and M7, the width of
# the clock rule's trunk wires. On a routed database the detailed router keeps only the
# minimum 0.032 um from a trunk wire when it routes a new net beside it, and its own check
# does not see the shortfall (eco-top-1: 12 M6 spacings; eco-top-2: one, a 2.4 um M6 jog
# of net35465 over the spine at 265 um, 0.032 um from clock_spine_100_1_net, with the
# net's global route moved to M4). Sign-off finds them.
#
# trunk_clearance_rule gives the new nets a rule of their own that asks the table's
# spacing for the trunk width on the trunk layers, so that the router keeps it while it
# routes them, and trunk_clearance_release takes it off after the route. trunk_clearance_violations measures, on the routed database, every wire of
# the given nets on those layers against every trunk wire of the same layer.

# The spacing that the kit's table asks beside a trunk wire, in database units, by layer.
proc trunk_spacings {layers width_um} {
  set tech [ord::get_db_tech]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width [expr {round($width_um * $dbu)}]
  set spacings {}
  foreach name $layers {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      error "trunk clearance: no layer $name"
    }
    # The longest parallel run that the table knows, so that the widest spacing binds.
    dict set spacings $name [$layer getSpacing $width [expr {1000 * $dbu}]]
  }
  return $spacings
}

proc trunk_clearance_rule {nets layers width_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set name trunk_clearance
  set rule [$block findNonDefaultRule $name]
  if {$rule eq "NULL"} {
    set spacing {}
    dict for {layer value} [trunk_spacings $layers $width_um] {
      lappend spacing $layer [expr {double($value) / $dbu}]
    }
    create_ndr -name $name -spacing $spacing
    set rule [$block findNonDefaultRule $name]
  }
  set assigned 0
  foreach net $nets {
    if {[$net getSigType] eq "CLOCK" || [$net getNonDefaultRule] ne "NULL"} continue
    $net setNonDefaultRule $rule
    incr assigned
  }
  return $assigned
}

proc trunk_clearance_release {nets} {
  set released 0
  foreach net $nets {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "trunk_clearance"} {
      $net setNonDefaultRule NULL
      incr released
    }
  }
  return $released
}

# Wires of a net on the given layers, as {layer xmin ymin xmax ymax} in database units.
proc net_layer_shapes {net layers} {
  set result {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $result
  }
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} continue
      set layer [[$shape getTechLayer] getName]
      if {$layer in $layers} {
        lappend result [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $result
}

# Returns one line for each wire of the nets closer to a trunk wire than the table asks.
# The trunk is every net with the rule trunk_rule. Trunk wires are binned by x in 10 um
# columns, so that each wire meets only the trunk wires around it.
proc trunk_clearance_violations {nets layers width_um trunk_rule} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set spacings [trunk_spacings $layers $width_um]
  set bin [expr {10 * $dbu}]
  set trunk {}
  set trunk_nets 0
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ne $trunk_rule} continue
    incr trunk_nets
    foreach shape [net_layer_shapes $net $layers] {
      lassign $shape layer x0 y0 x1 y1
      for {set column [expr {$x0 / $bin}]} {$column <= $x1 / $bin} {incr column} {
        dict lappend trunk "$layer $column" [list [$net getName] $x0 $y0 $x1 $y1]
      }
    }
  }
  if {$trunk_nets == 0} {
    error "trunk clearance: no net has the rule $trunk_rule"
  }
  set violations {}
  foreach net $nets {
    set name [$net getName]
    foreach shape [net_layer_shapes $net $layers] {
      lassign $shape layer x0 y0 x1 y1
      set spacing [dict get $spacings $layer]
      set seen {}
      for {set column [expr {($x0 - $spacing) / $bin}]} {$column <= ($x1 + $spacing) / $bin} {incr column} {
        if {![dict exists $trunk "$layer $column"]} continue
        foreach wire [dict get $trunk "$layer $column"] {
          lassign $wire trunk_name tx0 ty0 tx1 ty1
          if {$trunk_name eq $name || [dict exists $seen $wire]} continue
          dict set seen $wire 1
          set dx [expr {max(0, max($x0, $tx0) - min($x1, $tx1))}]
          set dy [expr {max(0, max($y0, $ty0) - min($y1, $ty1))}]
          # Corners count as the larger of the two gaps, which is the shorter
          # distance the rule can ask.
          set gap [expr {max($dx, $dy)}]
          if {$gap < $spacing} {
            lappend violations [format "%s %s %.3f um from %s at %.3f %.3f um (table %.3f um)" \
              $layer $name [expr {double($gap) / $dbu}] $trunk_name \
              [expr {double($x0 + $x1) / 2 / $dbu}] [expr {double($y0 + $y1) / 2 / $dbu}] \
              [expr {double($spacing) / $dbu}]]
          }
        }
      }
    }
  }
  return $violations
}
