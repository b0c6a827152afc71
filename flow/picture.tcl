# Layout picture of a saved stage, drawn from its DEF

source [file join [file dirname [info script]] common.tcl]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lef $extra_lefs {
  read_lef $lef
}
read_def $::env(DEF)

set options {}
foreach control $::env(PICTURE_HIDE) {
  lappend options -display_option [list $control false]
}

# a part of the layout, in um, with chosen nets highlighted
if {[info exists ::env(PICTURE_AREA)] && $::env(PICTURE_AREA) ne ""} {
  lappend options -area $::env(PICTURE_AREA)
}
if {[info exists ::env(PICTURE_NETS)]} {
  foreach net $::env(PICTURE_NETS) {
    select -type Net -name $net -highlight 0
  }
}
save_image -width 1600 {*}$options $::env(IMAGE)
