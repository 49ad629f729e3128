# Technology, cells and the speed grade, shared by every loader and the pictures: the grade
# (constraints/grade.tcl) decides whether the SLVT cells, their LEF and their fillers are read, and
# kit_libs gives a corner's Liberty files of every threshold that the grade reads.
set platform $::env(PLATFORM_DIR)
source constraints/grade.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
set layout_vts {RVT LVT}
set slvt_cells {*_ASAP7_75t_SL}
if {$grade_slvt} {
    read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    lappend layout_vts SLVT

    # fill beside SLVT cells comes from their own threshold
    lappend filler_cells FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
    lappend netlist_skip_cells FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}

# the kit's Liberty files of one process corner (SS, TT, FF) for the thresholds read
proc kit_libs {process} {
    set libs {}
    foreach vt $::layout_vts {
        lappend libs $::platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
        lappend libs $::platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
        lappend libs $::platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
        lappend libs $::platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
        lappend libs $::platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    }
    return $libs
}

# The level's cell bar, once the Liberty files are read. SLVT cells are kept out of every repair
# but that of setup, which takes them only on the paths that it mends: with_slvt runs a script with
# them allowed. In the 800 MHz grade it only runs the script.
proc bar_cells {} {
    set_dont_use $::dont_use
    if {$::grade_slvt} {
        set_dont_use $::slvt_cells
    }
}
proc with_slvt {script} {
    if {$::grade_slvt} {
        unset_dont_use $::slvt_cells
        set_dont_use $::dont_use
    }
    uplevel 1 $script
    if {$::grade_slvt} {
        set_dont_use $::slvt_cells
    }
}
