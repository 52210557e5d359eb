# Frozen exceptions of the error-clear change

# Write the cells that the change removed as the except list of the sign-off configuration's [frozen] table.
# The list sits between two marker lines, which the script finds and refills.
lassign $argv cells config
set removed {}
set file [open $cells]
while {[gets $file line] >= 0} {
  if {[lindex $line 0] eq "removed"} {
    lappend removed [lindex $line 1]
  }
}
close $file
if {![llength $removed]} {
  puts stderr "frozen: no removed cells in $cells"
  exit 1
}

# Refill the list between the markers
set begin "# removed cells, written by scripts/frozen_except.tcl"
set end "# end of removed cells"
set file [open $config]
set text [read $file]
close $file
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
puts "frozen: [llength $removed] removed cells listed in $config"
