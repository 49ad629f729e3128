set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
# the speed grade (constraints/grade.tcl): SLVT cells in the 1 GHz grade only
source constraints/grade.tcl
set layout_vts {RVT LVT}
if {$grade_slvt} {
    read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    lappend layout_vts SLVT
}
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells, macros and pins, without the supply grid
save_image -width $::env(PICTURE_WIDTH) \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(PICTURE_PNG)
