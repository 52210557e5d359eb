# Clock leaf sinks

source $::env(FLOW)/common.tcl
source $::env(FLOW)/$part/settings.tcl
open_clocked_stage $::env(INPUT)
read_spef [file rootname $::env(INPUT)].spef
set block [ord::get_db_block]
set leaf [$block findNet $::env(LEAF)]
if {$leaf eq "NULL"} {
  error "leaf sinks: no net $::env(LEAF)"
}

# Read each sink's clock arrival and hold slack at the fast corner
# The arrival is the capture clock's at the sink's clock pin, read from the worst hold path into its D or SI pin.
set file [open $::env(REPORT) w]
puts $file "sink\tclock arrival ps\thold slack ps"
set count 0
foreach iterm [$leaf getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set name [$inst getName]
  set worst ""
  set arrival ""
  foreach pin {D SI} {
    if {[$inst findITerm $pin] eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} {
      continue
    }
    set endpoint [sta::db_to_sta_pin [$inst findITerm $pin]]
    foreach path [find_timing_paths -to $endpoint -path_delay min -corner fast] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$arrival eq "" && [llength [find_timing_paths -to $endpoint -path_delay min -corner fast]]} {
      sta::redirect_string_begin
      report_checks -to $endpoint -path_delay min -format full_clock_expanded -corner fast
      set text [sta::redirect_string_end]
      foreach line [split $text \n] {
        if {[regexp {/CLK \(} $line]} {
          set arrival [lindex $line 1]
        }
      }
    }
  }
  if {$worst eq "" || $arrival eq ""} {
    puts "leaf sinks: no timed path into $name"
    puts $file "$name\t-\t-"
  } else {
    puts $file [format "%s\t%.2f\t%.2f" $name $arrival $worst]
  }
  incr count
}
close $file
puts "leaf sinks: $count sinks of $::env(LEAF) in $::env(REPORT)"
