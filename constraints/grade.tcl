# The speed grade, the one place where it is read. Both levels' constraints, the layout scripts and
# make (grade.mk, which sources this file in tclsh) take the grade from the variable GRADE, set in
# Tcl or in the environment, and 800mhz where neither is set. Each grade gives the core clock's
# period in func, in ps; everything else is the same in both grades.
if {[info exists ::GRADE]} {
    set grade $::GRADE
} elseif {[info exists ::env(GRADE)]} {
    set grade $::env(GRADE)
} else {
    set grade 800mhz
}
set grade_periods {800mhz 1250 1ghz 1000}
if {![dict exists $grade_periods $grade]} {
    error "GRADE must be one of [dict keys $grade_periods], not $grade"
}
set grade_core_period [dict get $grade_periods $grade]

# SLVT cells are offered to synthesis and layout in the 1 GHz grade only, within 25% of each level
set grade_slvt [expr {$grade eq "1ghz"}]
