# Branch routing of a metal change

source $::env(FLOW)/common.tcl
set out $::env(OUT)

# Read the changed layout, its stubs already taken off
# The layout comes from DEF, because this way of holding wires crashes on a database read back from .odb.
read_lefs
read_def $::env(EDITED_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Hold a net's wiring as special wiring of the same net
# Held wires are fixed for the router, which neither moves nor routes a special net. A net to route keeps its pins
# and routes only what its held wiring lacks.
set routed_nets {}
proc hold_net {name shapes} {
  global block tech routed_nets
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach shape $shapes {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape - via x y
      set tech_via [$tech findVia $via]
      odb::dbSBox_create $swire [expr {$tech_via ne "NULL" ? $tech_via : [$block findVia $via]}] $x $y NONE
    } else {
      lassign $shape - layer x1 y1 x2 y2
      odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
    }
  }
  if {$name ni $routed_nets} {
    $net setSpecial
  }
}

# Route a new net whole
proc route_net {name} {
  lappend ::routed_nets $name
}

# Route a branch from the joining pins to a box on the net's kept wiring
# The pins that stay are taken off the net here, so the router sees only the joining pins and the box, which a
# temporary port puts on the held wiring.
proc route_branch {name staying anchor} {
  global block tech
  lappend ::routed_nets $name
  set net [$block findNet $name]
  foreach pin $staying {
    set slash [string last / $pin]
    [[$block findInst [string range $pin 0 [expr {$slash - 1}]]] findITerm [string range $pin [expr {$slash + 1}] end]] disconnect
  }
  foreach bterm [$net getBTerms] {
    odb::dbBTerm_destroy $bterm
  }
  lassign $anchor layer x1 y1 x2 y2
  set bterm [odb::dbBTerm_create $net ${name}_anchor]
  $bterm setIoType INOUT
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
  $bpin setPlacementStatus FIRM
}
source $::env(HOLD_TCL)
foreach net [$block getNets] {
  if {[$net getName] ni $routed_nets && ![$net isSpecial]} {
    $net setSpecial
  }
}
puts "branches: [llength $routed_nets] nets to route, every other net held"

# Give the new wires wider spacing where the tracks allow, against coupling onto the nets beside them
if {$::env(BRANCH_SPACING) ne ""} {
  create_ndr -name branch_spacing -spacing $::env(BRANCH_SPACING)
  foreach name $routed_nets {
    assign_ndr -ndr branch_spacing -net $name
  }
}

# Route the branches on the low layers
set_routing_layers -signal $::env(BRANCH_LAYERS)
global_route -congestion_report_file $out/congestion.rpt
detailed_route -output_drc $out/route_drc.rpt -no_timing -verbose 0
write_def $out/routed.def
