# Picture of a stage, drawn from its DEF

source [file dirname [info script]]/views.tcl
read_def $::env(PICTURE_DEF)

# Supply wires hidden, so that the cells show
set options {}
foreach {control value} {
    Nets/Power false
    Nets/Ground false
    Layers/TopMetal1 false
    Layers/TopMetal2 false
    Layers/Metal5 false
    Misc/Instances/Names true
    "Misc/Scale bar" true
} {
    lappend options -display_option [list $control $value]
}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE_PNG)
