# Pin table

# Read the pin table into a list of rows
# Lines that begin with # are notes, and the first other line names the columns.
proc read_pin_table {path} {
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set columns {}
  set rows {}
  foreach line $lines {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set fields [split $line ,]
    if {![llength $columns]} {
      set columns $fields
      continue
    }
    if {[llength $fields] != [llength $columns]} {
      error "pin table $path: cannot read the line '$line'"
    }
    set row [dict create]
    foreach column $columns field $fields {
      dict set row $column $field
    }
    lappend rows $row
  }
  foreach column {pin edge layer order position_um width_um depth_um} {
    if {$column ni $columns} {
      error "pin table $path has no column $column"
    }
  }
  return $rows
}

# Place every signal pin where the table puts it
# The location is the pin's centre, so that its outer side lies on the die's edge.
proc place_pin_table {path} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_width [expr {[$die xMax] / double($dbu)}]
  set die_height [expr {[$die yMax] / double($dbu)}]
  set counts [dict create north 0 south 0 west 0 east 0]
  set listed [dict create]

  foreach row [read_pin_table $path] {
    dict with row {}
    if {[$block findBTerm $pin] eq "NULL"} {
      error "pin table $path: trr has no port $pin"
    }
    if {[dict exists $listed $pin]} {
      error "pin table $path: $pin is listed twice"
    }
    dict set listed $pin 1
    if {[$tech findLayer $layer] eq "NULL"} {
      error "pin table $path: $pin is on $layer, which the technology lacks"
    }
    set inset [expr {$depth_um / 2}]
    switch $edge {
      north { set location [list $position_um [expr {$die_height - $inset}]]; set size [list $width_um $depth_um] }
      south { set location [list $position_um $inset]; set size [list $width_um $depth_um] }
      west { set location [list $inset $position_um]; set size [list $depth_um $width_um] }
      east { set location [list [expr {$die_width - $inset}] $position_um]; set size [list $depth_um $width_um] }
      default { error "pin table $path: $pin is on an unknown edge $edge" }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
    dict incr counts $edge
  }

  # Refuse a port that the table leaves out
  set missing {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![dict exists $listed [$bterm getName]]} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing]} {
    error "pin table $path leaves out [llength $missing] ports: [lrange $missing 0 9]"
  }
  dict for {edge count} $counts {
    puts "floorplan: $count pins on the $edge edge from $path"
  }
}
