# Layout picture of a placed or routed level

set kit $::env(KIT)
set def $::env(PICTURE_DEF)
set image $::env(PICTURE_PNG)

# Read the technology, cells, macros and block views
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $kit/lef/fakeram_256x64.lef
foreach block [split [string trim [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : ""}]]] {
  if {$block ne ""} {
    read_lef $block
  }
}
read_def $def

save_image -resolution 0.5 $image
puts "picture: $image"
