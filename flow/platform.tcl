# KIT PATHS
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set unpacked_lib_dir build/flow/lib

set vt_list {L R SL}
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_list {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_names {fakeram_256x128 fakeram7_64x256 fakeram7_64x28}
set macro_lefs {}
set macro_libs {}
foreach name $macro_names {
    lappend macro_lefs $platform_dir/lef/$name.lef
    lappend macro_libs $lib_dir/$name.lib
}

# LIBERTY BY CORNER
# The kit ships most views gzipped, and ABC reads only plain files, so the flow unpacks them into the build folder.
proc corner_libs {corner} {
    global vt_list unpacked_lib_dir
    set libs {}
    foreach vt $vt_list {
        set tag [string map {L LVT R RVT SL SLVT} $vt]
        foreach group {AO_*_211120 INVBUF_*_220122 OA_*_211120 SIMPLE_*_211120 SEQ_*_220123} {
            lassign [split $group *] prefix suffix
            lappend libs $unpacked_lib_dir/asap7sc7p5t_${prefix}${tag}_${corner}_nldm${suffix}.lib
        }
    }
    return $libs
}
set slow_libs [corner_libs SS]
set fast_libs [corner_libs FF]
set typical_libs [corner_libs TT]

# The macros have only a typical view, which stands in at both corners.
proc read_corners {} {
    global slow_libs fast_libs macro_libs
    define_corners slow fast
    foreach lib [concat $slow_libs $macro_libs] {
        read_liberty -corner slow $lib
    }
    foreach lib [concat $fast_libs $macro_libs] {
        read_liberty -corner fast $lib
    }
}

# CELLS
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}

# DFFHQx4, DFFLQx4 and DFFASRHQNx1 have no scan twin, so every flop must map to DFFHQN or DFFLQN. The x1p and xp
# cells stay barred as in the stock platform.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*}

# Scan flops come only from the swap after floorplan, and clock gates only from the RTL.
set synth_dont_use [concat $dont_use {SDF* ICG*}]
