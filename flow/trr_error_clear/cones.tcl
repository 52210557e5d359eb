# Input cones of the changed registers

set kit $::env(KIT)
set out $::env(OUT)
file mkdir $out
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $kit/lef/fakeram_256x64.lef
foreach lef [split [string trim $::env(BLOCK_LEFS)]] {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design trr
set block [ord::get_db_block]

# Name the cells that end a cone
# Registers, clock gates, the slices and the SRAMs hold state or stand as blocks, so a cone stops at their outputs.
proc is_boundary {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 1
  }
  regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [$master getName]
}

# Collect the gates behind a net, back to register outputs, block outputs and ports
array set gates {}
array set leaves {}
proc collect_cone {net} {
  global gates leaves
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set leaves([$net getName]) [list port [$bterm getName]]
      return
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_boundary $inst]} {
      set leaves([$net getName]) [list pin [$inst getName] [[$iterm getMTerm] getName]]
      return
    }
    if {[info exists gates([$inst getName])]} return
    set pins {}
    foreach pin [$inst getITerms] {
      if {[$pin getNet] eq "NULL" || [[$pin getMTerm] getSigType] in {POWER GROUND}} continue
      lappend pins [[$pin getMTerm] getName] [[$pin getNet] getName]
    }
    set gates([$inst getName]) [list [[$inst getMaster] getName] $pins]
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        collect_cone [$pin getNet]
      }
    }
    return
  }
  error "cones: net [$net getName] has no driver"
}

# Read the changed registers
set registers {}
set file [open $::env(REGISTERS)]
while {[gets $file line] >= 0} {
  if {[string trim $line] ne ""} {
    lappend registers [string trim $line]
  }
}
close $file

# Write the roots, gates and boundary nets
set file [open $out/cones.txt w]
foreach name $registers {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "cones: register $name is not in $::env(NETLIST)"
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} continue
    collect_cone [$iterm getNet]
    puts $file [list root $name [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
  }
}
foreach name [lsort [array names gates]] {
  puts $file [list gate $name {*}$gates($name)]
}
foreach name [lsort [array names leaves]] {
  puts $file [list net $name {*}$leaves($name)]
}
close $file
puts "cones: [llength $registers] registers, [array size gates] gates and [array size leaves] boundary nets"
