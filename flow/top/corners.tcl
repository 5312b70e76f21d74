# Fast views beside the slow ones, and a timing scene for each corner

read_liberty $::env(LIB_FAST)
foreach sram [list $::env(SRAM_2P) $::env(SRAM_1P)] {
    read_liberty $::env(SRAM_DIR)/lib/${sram}_fast_1p32V_m55C.lib
}
read_liberty $::env(TILE_LIB_FAST)

set corner_views [dict create \
    slow [list $::env(LIB_SLOW) $::env(TILE_LIB)] \
    fast [list $::env(LIB_FAST) $::env(TILE_LIB_FAST)]]
foreach sram [list $::env(SRAM_2P) $::env(SRAM_1P)] {
    dict lappend corner_views slow $::env(SRAM_DIR)/lib/${sram}_slow_1p08V_125C.lib
    dict lappend corner_views fast $::env(SRAM_DIR)/lib/${sram}_fast_1p32V_m55C.lib
}

proc define_corner_scenes {} {
    dict for {corner views} $::corner_views {
        define_scene $corner -liberty $views
    }
}

# Hold cells go to their loads only on the stream inputs. The APB inputs' loads sit 700 um or more
# from their pins in the strip's middle, and moving their chains there crowded it: the first
# 6.06 ns top's ECO lost 1.3 ns of setup in its first round.
set ::hold_load_ports {s_axis_*}
