# Top floorplan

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
set track 0.048

# Snap a length to a grid
proc snap {value grid {how round}} {
  expr [format {%s(%.9g / %.9g) * %.9g} $how $value $grid $grid]
}

# Size the die from the slices
# The slices stand in a row along the south edge, and the die is twice as wide as it is tall.
set slice [$db findMaster trr_slice]
set slice_width [expr {[$slice getWidth] / double($dbu)}]
set slice_height [expr {[$slice getHeight] / double($dbu)}]
set die_width [snap [expr {$slice_count * $slice_width + ($slice_count - 1) * $slice_channel + 2 * $side_margin}] 0.108 ceil]
set die_height [expr {$die_width / $aspect_ratio}]
set slice_y [snap $south_strip $track]
set spine_y [expr {$slice_y + $slice_height + $macro_halo}]
set spine [expr {$die_height - $spine_y}]
puts [format "floorplan: slice %.3f x %.3f um, die %.3f x %.3f um" $slice_width $slice_height $die_width $die_height]
puts [format "floorplan: south strip %.3f um, spine %.3f um from y = %.3f" $slice_y $spine $spine_y]
if {$spine < 42.0 + 2 * $macro_halo + 4 * $row_height} {
  puts stderr "floorplan: the spine is too low for the cache macros"
  exit 1
}

initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height] -site asap7sc7p5t
source $kit/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers

# Place the slices west to east
# Each origin lies on the M5 track grid, so the slices' pins stay on the top's tracks, and no channel exceeds its width.
set slices [lsort -dictionary [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "trr_slice" ? [$inst getName] : [continue]}}]]
set x [snap $side_margin $track ceil]
set slice_x {}
foreach name $slices {
  place_macro -macro_name $name -location [list $x $slice_y] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus LOCKED
  lappend slice_x $x
  puts [format "floorplan: %s at (%.3f, %.3f)" $name $x $slice_y]
  set x [snap [expr {$x + $slice_width + $slice_channel}] $track floor]
}
for {set index 1} {$index < [llength $slice_x]} {incr index} {
  puts [format "floorplan: channel %d is %.3f um" $index [expr {[lindex $slice_x $index] - [lindex $slice_x $index-1] - $slice_width}]]
}
puts [format "floorplan: east margin %.3f um" [expr {$die_width - [lindex $slice_x end] - $slice_width}]]

# Keep the top's M4 off the slices' pin edges
# A slice's own vias onto its edge pins stand a few tens of nanometres inside the edge, and a top via dropped onto a pin
# next to one breaks the V4 spacing. With M4 blocked along both edges, the top reaches the pins on M5 from outside.
set m4 [[$db getTech] findLayer M4]
foreach name $slices {
  set box [[$block findInst $name] getBBox]
  set band [expr {int($pin_edge_band * $dbu)}]
  odb::dbObstruction_create $block $m4 [$box xMin] [expr {[$box yMax] - $band}] [$box xMax] [$box yMax]
  odb::dbObstruction_create $block $m4 [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMin] + $band}]
}
puts "floorplan: blocked M4 within $pin_edge_band um of the slices' pin edges"

# Place the cache macros back to back in the spine's centre
# The pins of the low half face west and those of the high half east, towards the cache logic on either side.
set centre [snap [expr {$die_width / 2}] $track]
set cache_y [snap [expr {$spine_y + ($spine - 42.0) / 2}] [expr {8 * $row_height}]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set half [expr {[string match *lo* [$inst getName]] ? "lo" : "hi"}]
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set x [expr {$half eq "lo" ? $centre - $width : $centre}]
  place_macro -macro_name [$inst getName] -location [list $x $cache_y] -orientation [dict get $cache_orientation $half] -exact
  $inst setPlacementStatus LOCKED
  puts [format "floorplan: %s at (%.3f, %.3f) %s" [$inst getName] $x $cache_y [dict get $cache_orientation $half]]
}

# Leave the slice band without rows
# The channels stay plain, and the pass-through buffers stand at their pins in the spine, so no row is needed beside the slices.
set band_low [expr {int(($slice_y - $macro_halo) * $dbu)}]
set band_high [expr {int($spine_y * $dbu)}]
set removed 0
set band_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] > $band_low && [$box yMin] < $band_high} {
    lappend band_rows [list [$row getName] [$box yMin] [$row getOrient]]
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "floorplan: removed $removed rows beside the slices"

# Fence the pass-through stages
# Stage 1 stands near a third of the width and stage 2 near two thirds, so each half of the bus spans a third of the die.
foreach stage {1 2} {
  set middle [expr {$die_width * $stage / 3.0}]
  set region [odb::dbRegion_create $block passthru_stage$stage]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {int(($middle - $stage_region_width / 2) * $dbu)}] [expr {int(($spine_y + $macro_halo) * $dbu)}] \
    [expr {int(($middle + $stage_region_width / 2) * $dbu)}] [expr {int($die_height * $dbu) - 1}]
  set group [odb::dbGroup_create $region passthru_stage$stage]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match "u_passthru.stage${stage}_q*" [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  puts [format "floorplan: pass-through stage %d, %d flops in x %.1f to %.1f" $stage $members [expr {$middle - $stage_region_width / 2}] [expr {$middle + $stage_region_width / 2}]]
}

# Insert taps and end caps
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Draw M6 and M7 straps at the pitch of the M8 and M9 straps
proc add_middle_straps {grid} {
  global upper_strap_width upper_strap_spacing upper_strap_pitch middle_strap_widths
  set centre_gap [expr {$upper_strap_width + $upper_strap_spacing}]
  foreach layer {M6 M7} {
    set width [dict get $middle_strap_widths $layer]
    set offset [expr {$upper_strap_pitch / 2 + ($upper_strap_width - $width) / 2}]
    add_pdn_stripe -grid $grid -layer $layer -width $width -spacing [expr {$centre_gap - $width}] -pitch $upper_strap_pitch -offset $offset
  }
}

# Join M5 to M8 through the middle straps
# The M6 to M7 cuts are spaced out, since the stock pitch breaks the deck's V6 spacing.
proc add_middle_connects {grid} {
  global middle_cut_pitch
  add_pdn_connect -grid $grid -layers {M5 M6}
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch $middle_cut_pitch
  add_pdn_connect -grid $grid -layers {M7 M8}
}

# Build the power grid
# Rails and M5 straps in the spine and the strip; M6 and M7 straps under the M8 and M9 straps over the whole die, joined
# to the slices' M5 straps. Each connection joins neighbouring layers only, since a stacked via from M5 to M8 leaves
# M6 and M7 pads as tall as the M8 strap, which break the M6 width rules.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset [expr {$strap_pitch / 2}]
add_middle_straps core
add_pdn_stripe -grid core -layer M8 -width $upper_strap_width -spacing $upper_strap_spacing -pitch $upper_strap_pitch -offset [expr {$upper_strap_pitch / 2}]
add_pdn_stripe -grid core -layer M9 -width $upper_strap_width -spacing $upper_strap_spacing -pitch $upper_strap_pitch -offset [expr {$upper_strap_pitch / 2}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_middle_connects core
# Space the M8 to M9 cuts, since the stock pitch breaks the deck's via spacing.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
define_pdn_grid -name slices -macro -cells trr_slice -halo $macro_halo
add_middle_straps slices
add_middle_connects slices
define_pdn_grid -name sram -macro -cells fakeram_256x64 -halo $macro_halo
add_pdn_connect -grid sram -layers {M4 M5}
pdngen

# Put a short row under the first slice at each height of the band
# The legality check indexes rows by height and fails on a gap, so every height needs a row. Under the slice no cell
# fits, and since the taps and the grid are already in place, the rows get neither. Rows in the slice's halo are blocked.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set first [[$block findInst [lindex $slices 0]] getBBox]
set row_x [expr {(([$first xMin] + int($macro_halo * $dbu)) / $site_width + 1) * $site_width}]
set row_sites [expr {([$first xMax] - int($macro_halo * $dbu) - $row_x) / $site_width}]
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
set blocked 0
foreach band_row $band_rows {
  lassign $band_row name y orient
  odb::dbRow_create $block $name $site $row_x $y $orient HORIZONTAL $row_sites $site_width
  if {$y < [$first yMin] || $y + $row_height > [$first yMax]} {
    odb::dbBlockage_create $block $row_x $y [expr {$row_x + $row_sites * $site_width}] [expr {$y + $row_height}]
    incr blocked
  }
}
puts "floorplan: put [llength $band_rows] rows of $row_sites sites under [lindex $slices 0], $blocked of them blocked in its halo"

# Place the pins from the pin table
# Integration builds against the table's order, so every pin goes exactly where the table puts it.
source $::env(FLOW)/$design/pins.tcl
place_pin_table constraints/trr_pins.csv

report_stage floorplan
save_stage floorplan 1
