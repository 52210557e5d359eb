# Slice checks after scan stitching

source $::env(FLOW)/common.tcl
read_libs
read_db $::env(INPUT)
set block [ord::get_db_block]
set failures 0

# Record queries that match nothing
# The constraints are read again with each query watched, so that a name that matches nothing is caught.
namespace eval ::watch {
  variable empty {}
}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query ::watch::$query
  proc $query {args} [format {
    set found [uplevel 1 [list ::watch::%1$s {*}$args]]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::watch::empty "%1$s $args"
    }
    return $found
  } $query]
}
setup_timing
foreach query $::watch::empty {
  puts "check: FAIL constraint matches nothing: $query"
  incr failures
}
puts "check: [llength $::watch::empty] constraints match nothing"

# Find unconstrained endpoints
check_setup -verbose -unconstrained_endpoints > $out/unconstrained.rpt
set file [open $out/unconstrained.rpt]
set report [string trim [read $file]]
close $file
if {$report ne ""} {
  puts "check: FAIL unconstrained endpoints, see $out/unconstrained.rpt"
  puts [join [lrange [split $report \n] 0 10] \n]
  incr failures
} else {
  puts "check: every endpoint is constrained"
}

# Check that macros are placed, inside the core, on the grid and apart
set core [$block getCoreArea]
set grid [expr {int(round([[ord::get_db_tech] getManufacturingGrid]))}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getOrigin] x y
  set problems {}
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "status [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "outside the core"
  }
  if {$x % $grid || $y % $grid} {
    lappend problems "off the manufacturing grid"
  }
  set symmetry [[$inst getMaster] getSymmetryY]
  if {[$inst getOrient] in {MY MX R180} && ![[$inst getMaster] getSymmetryY] && ![[$inst getMaster] getSymmetryX]} {
    lappend problems "orientation [$inst getOrient] that its LEF does not allow"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      lappend problems "overlaps [$other getName]"
    }
  }
  if {[llength $problems]} {
    puts "check: FAIL macro $name: [join $problems {, }]"
    incr failures
  }
}
puts "check: [llength $macros] macros checked"

# Check every supply pin
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      incr floating
      if {$floating <= 10} {
        puts "check: FAIL [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      }
    }
  }
}
if {$floating} {
  incr failures
}
foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  if {$net eq "NULL" || ![llength [$net getBTerms]]} {
    puts "check: FAIL $supply has no supply pin"
    incr failures
  } elseif {[catch {check_power_grid -net $supply} message]} {
    puts "check: FAIL $supply grid: $message"
    incr failures
  }
}
puts "check: $floating supply pins unconnected"

if {$failures} {
  puts "check: $failures failures"
  exit 1
}
puts "check: all checks passed"
