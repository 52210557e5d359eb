# Frozen exceptions of a change

# Write the start cells that a change removed or moved as the except list of the sign-off configuration's [frozen]
# table. The list sits between two marker lines, which the script finds and refills. A change that removes and moves
# nothing gets an empty list. Where the markers name spare cells, the list holds the added flops instead, which the
# logic and clock-tree checks count although their clocks are tied. Where they name clocked spares, the list holds the
# spare flops that a metal-only change hangs on a clock leaf, one name a line in the cell list.
lassign $argv cells config
if {![file exists $cells]} {
  puts stderr "frozen: no cell list $cells"
  exit 1
}
set file [open $config]
set text [read $file]
close $file

# Pick the markers
# The error-clear change only removes cells, and its markers say so.
set spares 0
set begin "# removed cells, written by scripts/frozen_except.tcl"
set end "# end of removed cells"
if {[string first $begin $text] < 0} {
  set begin "# removed and moved cells, written by scripts/frozen_except.tcl"
  set end "# end of removed and moved cells"
}
if {[string first $begin $text] < 0} {
  set begin "# spare flops, written by scripts/frozen_except.tcl"
  set end "# end of spare flops"
  set spares 1
}
if {[string first $begin $text] < 0} {
  set begin "# clocked spares, written by scripts/frozen_except.tcl"
  set end "# end of clocked spares"
  set spares 2
}

# Read the cells to list
set removed {}
set file [open $cells]
while {[gets $file line] >= 0} {
  if {$spares == 2} {
    if {[llength $line] == 1} {
      lappend removed [lindex $line 0]
    } elseif {[llength $line]} {
      puts stderr "frozen: $cells should list one cell a line, not \"$line\""
      exit 1
    }
  } elseif {$spares ? ([lindex $line 0] eq "added" && [regexp {^(SDF|DFF)} [lindex $line 2]]) : ([lindex $line 0] in {removed moved})} {
    lappend removed [lindex $line 1]
  }
}
close $file

# Refill the list between the markers
set first [string first $begin $text]
set last [string first $end $text]
if {$first < 0 || $last < $first} {
  puts stderr "frozen: $config has no marker lines"
  exit 1
}
set lines {}
foreach group [lmap index [lsearch -all $removed *] {expr {$index / 8}}] name $removed {
  dict lappend lines $group "\"$name\""
}
set body "except = \[\n"
dict for {group names} $lines {
  append body "  [join $names {, }],\n"
}
append body "\]\n"
set text "[string range $text 0 [expr {$first + [string length $begin]}]]$body[string range $text $last end]"
set file [open $config w]
puts -nonewline $file $text
close $file
puts "frozen: [llength $removed] [lindex {{removed or moved cells} {spare flops} {clocked spares}} $spares] listed in $config"
