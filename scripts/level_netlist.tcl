# Netlist and placement-estimated parasitics of one level, for the flat checks

foreach name {LEVEL_ODB LEVEL_OUT LIB_SLOW SRAM_DIR SRAM_2P SRAM_1P} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "error: $name is not set"
        exit 1
    }
}
set database $::env(LEVEL_ODB)
if {![file readable $database]} {
    puts "error: missing database $database"
    exit 1
}

# A flow may be writing this database right now. Refuse a file that changed while it was read.
set before [list [file mtime $database] [file size $database]]
read_db $database
set after [list [file mtime $database] [file size $database]]
if {$before ne $after} {
    puts "error: $database changed while it was read, run again once its flow has written it"
    exit 1
}

read_liberty $::env(LIB_SLOW)
foreach sram [list $::env(SRAM_2P) $::env(SRAM_1P)] {
    if {[[ord::get_db] findMaster $sram] ne "NULL"} {
        read_liberty $::env(SRAM_DIR)/lib/${sram}_slow_1p08V_125C.lib
    }
}

# Physical-only cells, which no Liberty file holds, stay out of the netlist. Hardened
# blocks stay in, because the flat session links them to their own netlist.
set physical {}
foreach instance [[ord::get_db_block] getInsts] {
    set master [$instance getMaster]
    set name [$master getName]
    if {[$master isBlock] || $name in $physical} continue
    if {[llength [get_lib_cells -quiet */$name]] == 0} {
        lappend physical $name
    }
}
if {[llength $physical]} {
    puts "left out of the netlist, no timing view: [lsort $physical]"
    write_verilog -remove_cells $physical $::env(LEVEL_OUT).v
} else {
    write_verilog $::env(LEVEL_OUT).v
}

# Where the netlist came from, for the reports
set record [open $::env(LEVEL_OUT).source w]
puts $record "$database, written [clock format [lindex $before 0] -format {%Y-%m-%d %H:%M:%S}]"
close $record

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement -spef_file $::env(LEVEL_OUT)_estimated.spef
puts "wrote $::env(LEVEL_OUT).v and $::env(LEVEL_OUT)_estimated.spef from $database"
