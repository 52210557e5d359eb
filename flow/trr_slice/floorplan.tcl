# Slice floorplan

source $::env(FLOW)/common.tcl
source $::env(FLOW)/$part/settings.tcl
read_lefs
read_libs
read_verilog $::env(INPUT)
link_design $design
setup_timing

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set row_height 0.270
set site_width 0.054

# Size the core from the netlist
# Flops are counted at the size of their scan twins, since they are swapped before placement.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(S?L)$} [$master getName] -> edge drive flavour]} {
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
    set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# Find the width and height
# The top's die is twice as wide as it is tall, so the slice width w solves
# (n w + (n - 1) channel + 2 margin) / 2 = strip + spine + area / w.
set tap [$db findMaster TAPCELL_ASAP7_75t_L]
set tap_area [expr {[$tap getWidth] * [$tap getHeight] / double($dbu * $dbu)}]
set height 0.0
set width 0.0
set taps 0
for {set pass 0} {$pass < 3} {incr pass} {
  set needed [expr {($cell_area + $taps * $tap_area + $macro_area) / $utilization}]
  set a [expr {$top_slices / 2.0}]
  set b [expr {($top_slices - 1) * $top_channel / 2.0 + $top_margin - $top_south_strip - $top_spine}]
  set width [expr {(-$b + sqrt($b * $b + 4 * $a * $needed)) / (2 * $a)}]
  set width [expr {ceil($width / $site_width) * $site_width}]
  set height [expr {ceil($needed / $width / $row_height) * $row_height}]
  set rows [expr {int(round($height / $row_height))}]
  set taps [expr {$rows * (2 + $width / (2 * $tap_distance))}]
}
# Keep the outline where the settings fix it
# A grade of the slice keeps the released outline, whatever its netlist's area.
if {[info exists core_size]} {
  lassign $core_size width height
}
set die_width [expr {$top_slices * ($width + 2 * $site_width) + ($top_slices - 1) * $top_channel + 2 * $top_margin}]
puts [format "floorplan: cells %.1f um2 after scan swap, %d macros %.1f um2, taps about %.0f" $cell_area [llength $macros] $macro_area $taps]
puts [format "floorplan: core %.3f x %.3f um = %.1f um2 at %.0f%%" $width $height [expr {$width * $height}] [expr {100 * $utilization}]]
puts [format "floorplan: top die %.1f x %.1f um, spine %.1f um" $die_width [expr {$die_width / 2}] [expr {$die_width / 2 - $top_south_strip - $height}]]

# Inset the rows by one site
# Rails that reached the die's side edges would become supply pins on M1 and M2, and the slice's supply pins are M5 alone.
set core_left $site_width
set core_right [expr {$width + $site_width}]
initialize_floorplan -die_area [list 0 0 [expr {$width + 2 * $site_width}] $height] -core_area [list $core_left 0 $core_right $height] -site asap7sc7p5t
source $kit/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers

# Place the parameter banks
# Bank 0 stands on the west edge mirrored, so its pins face east, and bank 1 on the east edge with its pins facing west.
# Each bank is two macros stacked from the south edge, low half below, leaving the centre column for staging and the join.
# The halves stand a few M4 tracks apart, since wires to the low half's top pins broke the spacing to the high half's edge.
set banks {0 {} 1 {}}
foreach inst $macros {
  if {![regexp {bank\[?_?([01])} [$inst getName] -> bank]} {
    puts stderr "floorplan: [$inst getName] belongs to no parameter bank"
    exit 1
  }
  dict lappend banks $bank $inst
}
foreach {bank orientation} $bank_orientation {
  set stack [lsort -command {apply {{a b} {expr {[string match *high* [$a getName]] - [string match *high* [$b getName]]}}}} [dict get $banks $bank]]
  if {[llength $stack] != 2} {
    puts stderr "floorplan: bank $bank has [llength $stack] macros, not two"
    exit 1
  }
  set y 0.0
  foreach inst $stack {
    set master [$inst getMaster]
    set macro_width [expr {[$master getWidth] / double($dbu)}]
    set x [expr {$bank == 0 ? $core_left : $core_right - $macro_width}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus LOCKED
    puts [format "floorplan: %s at (%.3f, %.3f) %s" [$inst getName] $x $y $orientation]
    set y [expr {$y + [$master getHeight] / double($dbu) + $bank_gap}]
  }
}

# Keep strips free for hold buffers
# The pin edge of each bank gets a strip that global placement leaves free, so hold buffers can later stand right at the pins.
foreach bank {0 1} {
  set low [lindex [dict get $banks $bank] 0]
  set top_edge 0
  foreach inst [dict get $banks $bank] {
    set top_edge [expr {max($top_edge, [[$inst getBBox] yMax])}]
  }
  set box [$low getBBox]
  if {$bank == 0} {
    set x1 [expr {[$box xMax] + int($macro_halo * $dbu)}]
    set x2 [expr {$x1 + int($buffer_strip * $dbu)}]
  } else {
    set x2 [expr {[$box xMin] - int($macro_halo * $dbu)}]
    set x1 [expr {$x2 - int($buffer_strip * $dbu)}]
  }
  set strip [odb::dbBlockage_create $block $x1 0 $x2 $top_edge]
  $strip setSoft
  puts [format "floorplan: bank %d buffer strip x %.3f to %.3f" $bank [expr {$x1 / double($dbu)}] [expr {$x2 / double($dbu)}]]
}

# Gather the read side of the parameter buffer in the centre column
# The read capture, the bank join and the response stand between the banks, near the raster pins. The write staging stays
# out of the fence: the fence is closed to other cells, and with the staging inside, the nets to the logic above it crowded
# the fence's top edge beyond what the router can fill.
set west_bank [[lindex [dict get $banks 0] 0] getBBox]
set east_bank [[lindex [dict get $banks 1] 0] getBBox]
set column_low [expr {[$west_bank xMax] + int(($macro_halo + $buffer_strip) * $dbu)}]
set column_high [expr {[$east_bank xMin] - int(($macro_halo + $buffer_strip) * $dbu)}]
set region [odb::dbRegion_create $block param_buffer]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $column_low 0 $column_high [expr {int($param_buffer_height * $dbu)}]
set group [odb::dbGroup_create $region param_buffer]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  foreach pattern $param_buffer_cells {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
      break
    }
  }
}
puts [format "floorplan: parameter buffer, %d cells in x %.3f to %.3f, y 0 to %.1f" [llength [$group getInsts]] \
  [expr {$column_low / double($dbu)}] [expr {$column_high / double($dbu)}] $param_buffer_height]

# Insert taps and end caps
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Build the power grid
# M1 and M2 rails under the rows, M5 straps as the slice's supply pins, joined to the macros' M4 supply pins.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset [expr {$strap_pitch / 2}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
define_pdn_grid -name sram -macro -cells fakeram_256x64 -halo $macro_halo
add_pdn_connect -grid sram -layers {M4 M5}
pdngen

# Place the pins
# The top interface leaves on the north edge and the raster port on the south edge, all on M5.
# The clock pin stands in the middle of the north edge, where the top's tree drops to the slice.
set north {}
set south {}
set signals 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr signals
  set name [$bterm getName]
  set base [regsub {\[.*} $name {}]
  if {$name eq "clk"} continue
  foreach side {north south} {
    foreach pattern [set ${side}_pins] {
      if {[string match $pattern $base]} {
        lappend $side $name
        break
      }
    }
  }
}
set unplaced [expr {$signals - 1 - [llength $north] - [llength $south]}]
if {$unplaced} {
  puts stderr "floorplan: $unplaced ports match neither edge"
  exit 1
}
# Check that the north pins fit the layer
# Pins stand at least two tracks apart, so an edge holds half as many pins as it has tracks.
set tracks [expr {int($width / 0.048)}]
puts "floorplan: [llength $north] pins on the north edge, [llength $south] on the south edge, $tracks $pin_layer tracks on each"
if {2 * [llength $north] > $tracks} {
  puts stderr "floorplan: the north edge holds no more than [expr {$tracks / 2}] pins on $pin_layer"
  exit 1
}
place_pin -pin_name clk -layer $pin_layer -location [list [expr {$width / 2 + $site_width}] $height] -force_to_die_boundary
set_io_pin_constraint -pin_names $north -region top:*
set_io_pin_constraint -pin_names $south -region bottom:*
place_pins -hor_layers M4 -ver_layers $pin_layer -corner_avoidance 1.0 -min_distance 2 -min_distance_in_tracks

report_stage floorplan
save_stage floorplan 1
