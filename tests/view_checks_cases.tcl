# Cases for view_checks::rewrite_text on a small view (tests/cases/view_checks/view.lib).
# The good case must rewrite every check value to its derated figure; each faulty case must
# stop with an error. Run: tclsh tests/view_checks_cases.tcl
set root [file dirname [file dirname [file normalize [info script]]]]
source [file join $root scripts view_checks.tcl]

set channel [open [file join $root tests cases view_checks view.lib]]
set view [read $channel]
close $channel

# Figures as view_checks::measure gives them: {hold_rise hold_fall setup_rise setup_fall}
set plain [dict create "d clk" {26.31338 12.86318 -6.07122 16.26701} "rst_n clk" {"" "" 793.82437 ""}]
set derated [dict create "d clk" {40.73384 28.35137 3.10000 25.00000} "rst_n clk" {"" "" 801.00000 ""}]

set failures 0
proc fail {text} {
    global failures
    puts "FAIL: $text"
    incr failures
}

# Returns the error message of a call, or "" if it returned
proc error_of {script} {
    if {[catch {uplevel 1 $script} message]} {
        return $message
    }
    return ""
}

# GOOD CASE: four values rewritten, rst_n kept as written under its bound
lassign [view_checks::rewrite_text $view $plain $derated {rst_n}] text values kept smallest largest
if {$values != 4} {
    fail "good case: $values values rewritten, not 4"
}
foreach figure {40.73384 28.35137 3.10000 25.00000 1.23751 80.00000} {
    if {[string first "values(\"$figure\")" $text] < 0} {
        fail "good case: no value $figure in the rewritten view"
    }
}
foreach figure {26.31338 12.86318 -6.07122 16.26701} {
    if {[string first "values(\"$figure\")" $text] >= 0} {
        fail "good case: the written value $figure is still there"
    }
}
if {[llength $kept] != 1} {
    fail "good case: [llength $kept] values kept, not 1"
}
if {abs($largest - 15.48) > 0.01} {
    fail "good case: largest change $largest ps, not 15.48 ps"
}

# FAULTY CASES: each must stop
proc must_fail {name script} {
    set message [uplevel 1 [list error_of $script]]
    if {$message eq ""} {
        fail "$name: passed"
    } else {
        puts "$name: stopped as it should ($message)"
    }
}
set wrong [dict replace $plain "d clk" {26.50000 12.86318 -6.07122 16.26701}]
must_fail "a written value that the plain measurement does not reproduce" {
    view_checks::rewrite_text $view $wrong $derated {rst_n}
}
must_fail "rst_n's mismatch without its bound" {
    view_checks::rewrite_text $view $plain $derated {}
}
must_fail "an input with no measured path" {
    view_checks::rewrite_text $view [dict remove $plain "d clk"] $derated {rst_n}
}
must_fail "a table in place of a scalar" {
    view_checks::rewrite_text [string map {"rise_constraint(scalar)" "rise_constraint(template_1)"} $view] \
        $plain $derated {rst_n}
}
must_fail "a recovery arc, which is not measured" {
    view_checks::rewrite_text [string map {"timing_type : setup_rising" "timing_type : recovery_rising"} $view] \
        $plain $derated {rst_n}
}
must_fail "a view in ns" {
    view_checks::rewrite_text [string map {{"1ps"} {"1ns"}} $view] $plain $derated {rst_n}
}
must_fail "an unreadable value" {
    view_checks::rewrite_text [string map {{values("26.31338")} {values("26.3x")}} $view] $plain $derated {rst_n}
}
must_fail "a view with no check arc" {
    view_checks::rewrite_text [string map {hold_rising min_pulse_width setup_rising min_pulse_width} $view] \
        $plain $derated {rst_n}
}
must_fail "a truncated view" {
    view_checks::rewrite_text [string range $view 200 end] $plain $derated {rst_n}
}

if {$failures > 0} {
    puts "view-checks-cases: $failures failures"
    exit 1
}
puts "view-checks-cases: the good case rewrote 4 values, and every faulty case stopped"
