# Picture of a placed or routed layout from its DEF

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
if {[info exists ::env(LAYOUT_LEFS)]} {
    foreach lef $::env(LAYOUT_LEFS) { read_lef $lef }
}
read_def $::env(LAYOUT_DEF)

# Cells and the supply stripes, without the rows and the rails that would cover them
save_image -resolution 1.0 -display_option {Rows/CoreSite false} -display_option {Layers/Metal1 false} \
    $::env(LAYOUT_IMAGE)
