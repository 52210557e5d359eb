# Macro clock arrival and input hold

source $::env(FLOW)/common.tcl
source $::env(FLOW)/$part/settings.tcl
open_clocked_stage $::env(INPUT)
set spef [file rootname $::env(INPUT)].spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# Read each macro's clock arrival at both corners and the worst hold of its inputs at the fast one
set file [open $::env(REPORT) w]
puts $file "macro\tclock arrival SS ps\tclock arrival FF ps\tworst input hold FF ps\tworst input"
set count 0
foreach cell [get_cells -filter "ref_name == fakeram_256x64"] {
  set name [get_full_name $cell]
  set clock [get_pins $name/clk]
  set worst ""
  set worst_pin ""
  foreach pin [get_pins $name/*] {
    if {[get_property $pin direction] ne "input" || [get_name $pin] eq "clk"} continue
    foreach path [find_timing_paths -to $pin -path_delay min -corner fast] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_pin [get_name $pin]
      }
    }
  }
  if {$worst eq ""} {
    puts "macro clocks: FAIL  no timed hold path into $name"
    exit 1
  }
  puts $file [format "%s\t%.1f\t%.1f\t%.1f\t%s" $name [get_property $clock arrival_max_rise] [get_property $clock arrival_min_rise] \
    $worst $worst_pin]
  incr count
}
close $file
if {$count == 0} {
  puts "macro clocks: FAIL  no fakeram_256x64 in [file tail $::env(INPUT)]"
  exit 1
}
puts "macro clocks: $count macros in $::env(REPORT)"
