read_db $::env(DB)

# placed cells, with fixed registers and macros highlighted and supplies hidden
set draw {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Layers/M1" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![string match TAPCELL* [[$inst getMaster] getName]]} {
      gui::highlight_inst [$inst getName] 0
    }
  }
  set width [[[ord::get_db_block] getDieArea] dx]
  set width [expr {max(900, round(8 * $width / double([[ord::get_db_block] getDbUnitsPerMicron])))}]
  save_image -width $width $::env(PICTURE)
  exit
}
gui::show $draw false
