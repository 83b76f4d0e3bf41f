# ROUTING RESULT
# Global routing may end with overflow, so the flow stops here instead when the detailed router
# leaves any violation, before the fill, the GDS and the reports.
set report [file join $::env(REPORTS_DIR) 5_route_drc.rpt]
if {![file exists $report]} {
    error "post_detail_route: no violation report at $report"
}
set stream [open $report]
set violations [regexp -all -line {^violation type:} [read $stream]]
close $stream
if {$violations > 0} {
    error "post_detail_route: the detailed router left $violations violations, listed in $report"
}
puts "post_detail_route: no violations left by the detailed router"
