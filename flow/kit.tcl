# Run-time copy of the kit

# The memory release withdraws fakeram_256x128, so its LEF, Liberty and Verilog stay out of the copy.
set source [lindex $argv 0]
set target [lindex $argv 1]
set withdrawn fakeram_256x128

# Copy one folder, leaving the withdrawn shape out
proc copy_folder {from to withdrawn} {
  file mkdir $to
  set left 0
  foreach path [lsort [glob -nocomplain -directory $from *]] {
    set name [file tail $path]
    if {[string match "${withdrawn}*" $name]} {
      puts "kit: leaving out [file join $to $name]"
      incr left
      continue
    }
    if {[file isdirectory $path]} {
      incr left [copy_folder $path [file join $to $name] $withdrawn]
    } else {
      file copy -force $path [file join $to $name]
    }
  }
  return $left
}

file delete -force $target
set left [copy_folder $source $target $withdrawn]
if {$left != 3} {
  puts stderr "kit: expected the LEF, Liberty and Verilog of $withdrawn, left out $left files"
  exit 1
}

# Check that nothing names the withdrawn shape
if {![catch {exec grep -rl $withdrawn $target} found]} {
  puts stderr "kit: $withdrawn still named in:\n$found"
  exit 1
}
puts "kit: [file normalize $target] holds the kit without $withdrawn"
