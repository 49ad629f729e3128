# The product, the one place where it is read. Both levels' constraints, the layout scripts and make
# (grade.mk, which sources this file in tclsh) take it from the variable GRADE, set in Tcl or in the
# environment, and 800mhz where neither is set. The products are the two speed grades on reorder
# banks split by width (800mhz, 1ghz), the 128x64 derivative at 800 MHz on reorder banks split by
# depth (128x64), and the 800 MHz product laid out on a smaller outline (compact). Each gives the
# core clock's period in func, in ps, and its reorder bank organisation; the layout settings that a
# product changes are keyed by product in the level's settings (flow/encoder_lane.tcl,
# flow/entropy_encoder.tcl), and everything else is the same in every product.
if {[info exists ::GRADE]} {
    set grade $::GRADE
} elseif {[info exists ::env(GRADE)]} {
    set grade $::env(GRADE)
} else {
    set grade 800mhz
}
set grade_periods {800mhz 1250 1ghz 1000 128x64 1250 compact 1250}
if {![dict exists $grade_periods $grade]} {
    error "GRADE must be one of [dict keys $grade_periods], not $grade"
}
set grade_core_period [dict get $grade_periods $grade]

# SLVT cells are offered to synthesis and layout in the 1 GHz grade only, within 25% of each level
set grade_slvt [expr {$grade eq "1ghz"}]

# reorder banks split by depth into two fakeram7_128x64 (1) or by width into two fakeram7_256x32 (0):
# the value of the RTL's define REORDER_BANK_BY_DEPTH, and the bank memory that the product uses
set grade_bank_by_depth [expr {$grade eq "128x64"}]
set grade_bank_memory [expr {$grade_bank_by_depth ? "fakeram7_128x64" : "fakeram7_256x32"}]
