# picture of a placed or routed top from its DEF
# openroad -exit scripts/top_image.tcl, with TOP_LEFS, TOP_DEF and TOP_IMAGE set and QT_QPA_PLATFORM=offscreen
foreach lef $::env(TOP_LEFS) {
  read_lef $lef
}
read_def $::env(TOP_DEF)

# the supply straps hide the cells unless asked for
set power [expr { [info exists ::env(TOP_IMAGE_POWER)] && $::env(TOP_IMAGE_POWER) ? "true" : "false" }]
save_image -resolution 0.25 -display_option [list Nets/Power $power] -display_option [list Nets/Ground $power] \
  $::env(TOP_IMAGE)
