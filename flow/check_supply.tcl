# Supply check, after the grid and again after placement
# The run stops if a supply net misses any pin. Before placement the cells have no
# place yet, so only macros, taps, rails and straps are held to it.
set stage_args {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced]} {
        set stage_args -floorplanning
        break
    }
}
foreach net {VDD VSS} {
    check_power_grid -net $net {*}$stage_args
}
