#!/usr/bin/env tclsh
# ==============================================================================
# run.tcl
# Cases for the automotive view script
# ==============================================================================

set root    [file normalize [file join [file dirname [info script]] .. ..]]
set script  [file join $root scripts automotive_view.tcl]
set cases   [file join $root tests cases auto]
set out_dir [file join build auto-test]

# Case, expected exit status and a line the report must hold
set expected {
    plain       0 {max_transition clock pins      auto_plain  *320 ps      40 ps  tighter}
    tight_clock 1 {max_transition clock pins      auto_tight_clock  *30 ps      40 ps  LOOSER}
    no_unit     1 {ERROR *auto_no_unit: time_unit is not 1ps or 1ns}
}

set passed 0
set failed 0

proc verdict {name ok text} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS $name"
    } else {
        incr failed
        puts "FAIL $name: $text"
    }
}

foreach {name status line} $expected {
    set target [file join $out_dir $name]
    file delete -force $target
    set code [catch {exec tclsh $script -out $target -lib [file join $cases $name.lib] 2>@1} result options]
    set exit_status 0
    if {$code} {
        set error_code [dict get $options -errorcode]
        if {[lindex $error_code 0] ne "CHILDSTATUS"} {
            verdict $name 0 "did not run: $result"
            continue
        }
        set exit_status [lindex $error_code 2]
    }

    set report_file [file join $target report.txt]
    if {![file readable $report_file]} {
        verdict $name 0 "no report"
        continue
    }
    set channel [open $report_file]
    set report [split [read $channel] \n]
    close $channel

    set found [expr {[lsearch -glob $report $line] >= 0}]
    set copy [file join $target lib $name.lib]
    set view [file join $target view.tcl]
    if {$exit_status != $status} {
        verdict $name 0 "exit status $exit_status, expected $status"
    } elseif {!$found} {
        verdict $name 0 "report lacks '$line'"
    } elseif {$status == 0 && !([file exists $copy] && [file exists $view])} {
        verdict $name 0 "copy or settings missing"
    } elseif {$status != 0 && ([file exists $copy] || [file exists $view])} {
        verdict $name 0 "a failing run left a copy or settings"
    } else {
        verdict $name 1 ""
    }
}

# Limits written into the passing copy
set copy [file join $out_dir plain lib plain.lib]
if {[file readable $copy]} {
    set channel [open $copy]
    set text [read $channel]
    close $channel
    set values [regexp -all -inline {max_transition : [0-9.]+;} $text]
    verdict plain_values [expr {$values eq {{max_transition : 60;} {max_transition : 40;} {max_transition : 60;} {max_transition : 40;}}}] $values
} else {
    verdict plain_values 0 "no copy"
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
