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
save_image -width 1600 {*}$options $::env(IMAGE)
