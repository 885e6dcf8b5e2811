set_thread_count 4

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}

# CORNERS
# Standard cells are timed with the flow platform's Liberty, the copy that sign-off reads. The macros have no
# 1.32 V view at -40 C, so the fast corner takes their -55 C view.
set cell_views $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
define_corners slow fast
read_liberty -corner slow $cell_views/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $cell_views/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $macros {
    read_liberty -corner slow $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
    read_liberty -corner fast $kit/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib
}

# PHYSICAL VIEWS
if {![info exists read_physical] || $read_physical} {
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
    foreach macro $macros {
        read_lef $kit/sg13g2_sram/lef/${macro}.lef
    }
}

