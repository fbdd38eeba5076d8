# ==========================================================================
# setup.tcl : libraries and design of the tile for one stage
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common scan_cells.tcl]

set platform $::env(PLATFORM_DIR)
set lib_dir  $platform/lib/NLDM

set_thread_count $::env(THREADS)

# ========================================================== timing views
# Slow corner only until the clock tree is built.
foreach vt $::env(CELL_VTS) {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] 0]
    }
}
foreach macro $macro_cells {
    read_liberty $lib_dir/$macro.lib
}

# ================================================================ design
if {[info exists ::env(STAGE_IN)]} {
    read_db $::env(STAGE_IN)
} else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $macro_cells {
        read_lef $platform/lef/$macro.lef
    }
    read_verilog $::env(TILE_NETLIST)
    link_design ann_tile
}

set_dont_use $::env(CELL_DONT_USE)

read_sdc $::env(TILE_SDC)
source $platform/setRC.tcl

# ========================================================== stage output
proc save_stage {} {
    write_db  $::env(STAGE_OUT).odb
    write_def $::env(STAGE_OUT).def
}
