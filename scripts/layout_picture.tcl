set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [split [string trim [expr {[info exists ::env(EXTRA_LEFS)] ? $::env(EXTRA_LEFS) : ""}]]] {
  read_lef $lef
}
read_def $::env(DEF)

# supply straps hide the cells, so only the layers asked for stay
set layers {}
if {[info exists ::env(LAYERS)]} {
  set layers $::env(LAYERS)
}
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [lsearch $layers [[$box getTechLayer] getName]] < 0} {
        odb::dbSBox_destroy $box
      }
    }
  }
}

save_image -resolution $::env(RESOLUTION) $::env(PNG)
