#!/usr/bin/env tclsh
# Withdrawn SRAM shape check

set withdrawn fakeram_256x128
set allowed fakeram_256x64

if {[llength $argv] == 0} {
    puts stderr "usage: check_withdrawn_shape.tcl NETLIST..."
    exit 2
}

set failed 0
foreach path $argv {
    # Refuse a missing or empty netlist
    if {![file isfile $path] || [file size $path] == 0} {
        puts "FAIL $path: missing or empty"
        set failed 1
        continue
    }
    set handle [open $path r]
    set text [read $handle]
    close $handle

    # Count module definitions and cell instances by master name
    set modules [regexp -all -line {^\s*module\s+\w+} $text]
    if {$modules == 0} {
        puts "FAIL $path: no module found, so the file was not read as a netlist"
        set failed 1
        continue
    }
    set bad [regexp -all -line "^\\s*\\\\?${withdrawn}\\s+" $text]
    set mentions [regexp -all "\\m${withdrawn}\\M" $text]
    set good [regexp -all -line "^\\s*\\\\?${allowed}\\s+" $text]

    if {$bad > 0 || $mentions > 0} {
        puts "FAIL $path: $bad instances and $mentions mentions of $withdrawn"
        set failed 1
    } else {
        puts "ok   $path: $good instances of $allowed, none of $withdrawn"
    }
}

if {$failed} {
    puts "withdrawn shape check: FAIL"
    exit 1
}
puts "withdrawn shape check: PASS"
