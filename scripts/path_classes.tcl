# Worst paths by class

set kit $::env(KIT)
set level $::env(CLASS_LEVEL)
set def $::env(CLASS_DEF)
set spef $::env(CLASS_SPEF)
set sdc $::env(CLASS_SDC)
set block_libs [split [string trim [expr {[info exists ::env(BLOCK_LIBS)] ? $::env(BLOCK_LIBS) : ""}]]]
set block_lefs [split [string trim [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : ""}]]]
set report $::env(CLASS_REPORT)

# Read the slow corner
foreach flavour {LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [lindex [lsort [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]] 0]
  }
}
read_liberty $kit/lib/NLDM/fakeram_256x64.lib
foreach lib $block_libs {
  read_liberty $lib
}
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $kit/lef/fakeram_256x64.lef
foreach lef $block_lefs {
  read_lef $lef
}
read_def $def
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Name the classes by their end or start registers
# A class is a list of -from and -to patterns, each on cells, pins or ports; an empty one matches every register or port.
if {$level eq "slice"} {
  set classes {
    merge_loop        {u_merge.* g_list*}           {u_merge.*}
    merge_output      {u_merge.*}                   {u_desc_port.*}
    bank_read         {u_param_buffer.*}            {u_param_buffer.*}
    param_read_port   {prm_*}                       {}
    list_readers      {g_list*}                     {g_list*}
    vertex_fetch      {u_vertex_fetch.*}            {u_vertex_fetch.*}
    input_ports       {*}                           {}
    output_ports      {}                            {*}
  }
} else {
  set classes {
    return_fanout     {u_return_bus.*}              {}
    axi_inputs        {m_axi_*}                     {}
    axi_outputs       {}                            {m_axi_*}
    passthru          {u_passthru.*}                {pt_out*}
    passthru_in       {pt_in*}                      {u_passthru.*}
    cache             {u_ptr_cache.*}               {u_ptr_cache.*}
    walker            {}                            {u_walker.*}
    to_slices         {}                            {u_slice*}
    from_slices       {u_slice*}                    {}
  }
}

# Report the worst setup path of each class
set file [open $report w]
foreach {name from to} $classes {
  set options {}
  foreach {key patterns} [list -from $from -to $to] {
    if {$patterns eq ""} continue
    set objects [get_cells -quiet $patterns]
    if {$patterns eq "*"} {
      set objects [expr {$key eq "-from" ? [all_inputs -no_clocks] : [all_outputs]}]
    } elseif {![llength $objects]} {
      set objects [get_ports -quiet $patterns]
    }
    if {![llength $objects]} {
      puts "class: FAIL $name matches nothing for $key $patterns"
      exit 1
    }
    lappend options $key $objects
  }
  set path [lindex [find_timing_paths -path_delay max {*}$options] 0]
  if {$path eq ""} {
    puts "class: FAIL $name has no path"
    exit 1
  }
  set line [format "%-16s %8.1f ps  %s -> %s" $name [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  puts "class: $line"
  puts $file $line
  with_output_to_variable text {report_checks -path_delay max {*}$options -format full}
  puts $file $text
}
close $file
