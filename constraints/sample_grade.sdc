# Sample clock grade

# Read the functional sample period from the grade's design description, which make and each
# sign-off mode name in GRADE_DESIGN. Both grades then share one set of constraints, and the
# period is written only in the description.
proc grade_sample_period {design} {
    set channel [open $design]
    set text [read $channel]
    close $channel
    if {![regexp {"port":\s*"clk_sample",\s*"period_ns":\s*([0-9.]+)} $text -> period]} {
        error "sample_grade.sdc: $design gives no period for clk_sample"
    }
    return $period
}

if {![info exists ::env(GRADE_DESIGN)]} {
    error "sample_grade.sdc: GRADE_DESIGN names no design description"
}
set grade_period [grade_sample_period $::env(GRADE_DESIGN)]
