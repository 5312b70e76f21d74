# Scan flops in place of every flop, before the grid

source flow/tile/common.tcl
open_stage 2_pins

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]

# Each flop is rebuilt under its own name as the kit's scan twin. Until the chains are stitched by
# location, each scan input reads the flop's own output, so a shift holds every bit.
set count 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^sg13g2_df(rbpq?_[12])$} $master_name -> kind]} continue
    set scan_master [$db findMaster sg13g2_sdf$kind]
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { dict set nets [[$iterm getMTerm] getName] $net }
    }
    $inst rename "${name}_plain"
    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets { [$scan findITerm $pin] connect $net }
    [$scan findITerm SCE] connect $scan_enable
    [$scan findITerm SCD] connect [dict get $nets Q]
    odb::dbInst_destroy $inst
    incr count
}
puts "Replaced $count flops by scan flops"

set plain [lmap inst [$block getInsts] {
    if {![string match sg13g2_df* [[$inst getMaster] getName]]} continue
    $inst getName
}]
if {[llength $plain]} { error "flops left without scan: [lrange $plain 0 9]" }

save_stage 3_scan
