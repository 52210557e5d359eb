# Slice utilization

set target 52.0
set tolerance 1.0
lassign $argv placed_summary routed_summary

# Read a stage summary's utilization
proc read_utilization {path} {
  if {![file exists $path]} {
    puts "utilization: FAIL  missing $path"
    exit 1
  }
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp -line {^utilization ([0-9.]+)%$} $text -> value]} {
    puts "utilization: FAIL  no utilization line in $path"
    exit 1
  }
  return $value
}

# Compare the placed slice with the floorplan's figure
# The specification's figure is the floorplan utilization, which the placed slice holds after design repair and before the
# clock tree. The routed figure, with the tree and hold repair, is reported beside it.
set placed [read_utilization $placed_summary]
set routed [read_utilization $routed_summary]
puts [format "utilization: placed %.1f%% from %s, routed %.1f%% from %s" $placed $placed_summary $routed $routed_summary]
if {abs($placed - $target) > $tolerance} {
  puts [format "utilization: FAIL  placed %.1f%% is more than %.1f points from %.1f%%" $placed $tolerance $target]
  exit 1
}
puts [format "utilization: pass  placed %.1f%% is within %.1f points of %.1f%%" $placed $tolerance $target]
