source $::env(FLOW_DIR)/$::env(DESIGN).tcl
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# technology, cells and memories
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
# the speed grade (constraints/grade.tcl): SLVT cells in the 1 GHz grade only
source constraints/grade.tcl
set layout_vts {RVT LVT}
if {$grade_slvt} {
    read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    lappend layout_vts SLVT

    # fill beside SLVT cells comes from their own threshold
    lappend filler_cells FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
    lappend netlist_skip_cells FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}

# slow corner
foreach vt $layout_vts {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
set_dont_use $dont_use

# SLVT cells are kept out of every repair but that of setup, which takes them only on the paths that
# it mends: with_slvt runs a script with them allowed. In the 800 MHz grade it only runs the script.
set slvt_cells {*_ASAP7_75t_SL}
if {$grade_slvt} {
    set_dont_use $slvt_cells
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
