#!/usr/bin/env tclsh
# ==============================================================================
# automotive_view.tcl
# Automotive view derived from the installed ASAP7 kit
# ==============================================================================

package require Tcl 8.6

# ------------------------------------------------------------------------------
# Options
# ------------------------------------------------------------------------------

set platform ""
if {[info exists env(PLATFORM_DIR)]} {
    set platform $env(PLATFORM_DIR)
} elseif {[info exists env(FLOW_HOME)]} {
    set platform [file join $env(FLOW_HOME) platforms asap7]
}
set out_dir  build/auto
set own_libs {}

foreach {option value} $argv {
    switch -- $option {
        -platform { set platform $value }
        -out      { set out_dir $value }
        -lib      { lappend own_libs $value }
        default   {
            puts stderr "usage: automotive_view.tcl ?-platform DIR? ?-out DIR? ?-lib FILE ...?"
            puts stderr "       -lib replaces the kit's libraries in use by the files given"
            exit 2
        }
    }
}

# ------------------------------------------------------------------------------
# Targets of the automotive view
# ------------------------------------------------------------------------------

# Transition limits in ps
set limit(data)  60.0
set limit(clock) 40.0

# Derates by corner role. Aging (4%) is applied on top of OCV at the slow corner
# only, and early derates keep fresh delays, so hold is not helped by aging.
array set derate {
    slow,cell,late      1.092
    slow,cell,early     0.95
    slow,macro,late     1.144
    slow,macro,early    0.90
    typical,cell,late   1.05
    typical,cell,early  0.95
    typical,macro,late  1.10
    typical,macro,early 0.90
    fast,cell,late      1.05
    fast,cell,early     0.95
    fast,macro,late     1.10
    fast,macro,early    0.90
}

# Routing layers by level
array set clock_layers {ndt_part {M5 M6} ndt_top {M6 M7}}
array set signal_top   {ndt_part M6 ndt_top M7}

set macro_names {fakeram_256x128 fakeram7_256x32 fakeram7_64x256 fakeregfile_64x64}

# ------------------------------------------------------------------------------
# Report lines
# ------------------------------------------------------------------------------

set report  {}
set failed  0
set errors  0

proc fail {text} {
    global failed report errors
    set failed 1
    incr errors
    lappend report [format "%-44s %s" "ERROR" $text]
    puts stderr "automotive_view: $text"
}

# An upper limit (transition, highest layer, early derate) is looser above the
# kit's value, a lower limit (lowest layer, late derate) below it.
proc judge {what scope kit derived sense {unit ""}} {
    global failed report
    set tolerance 1e-9
    if {$sense eq "upper"} {
        set looser [expr {$derived > $kit + $tolerance}]
    } else {
        set looser [expr {$derived < $kit - $tolerance}]
    }
    if {$looser} {
        set verdict LOOSER
        set failed 1
    } elseif {abs($derived - $kit) <= $tolerance} {
        set verdict equal
    } else {
        set verdict tighter
    }
    lappend report [format "%-30s %-44s %10s %10s  %s" \
        $what $scope "[format %g $kit]$unit" "[format %g $derived]$unit" $verdict]
    return $looser
}

# ------------------------------------------------------------------------------
# Kit settings
# ------------------------------------------------------------------------------

if {$platform eq "" || ![file readable [file join $platform config.mk]]} {
    puts stderr "automotive_view: no readable ASAP7 platform (set PLATFORM_DIR or FLOW_HOME, or give -platform)"
    exit 1
}

set config_file [open [file join $platform config.mk]]
set config_text [read $config_file]
close $config_file

proc config_value {name} {
    global config_text
    if {![regexp -line "^\\s*export\\s+$name\\s*\\??=\\s*(\\S+)" $config_text -> value]} {
        fail "config.mk gives no $name"
        return ""
    }
    return $value
}

# Library templates of the slow, typical and fast corners, with their continuation lines
proc config_list {name} {
    global config_text
    if {![regexp -line "^\\s*export\\s+${name}\\s*\\??=((?:.*\\\\\\n)*.*)$" $config_text -> body]} {
        fail "config.mk gives no $name"
        return {}
    }
    return [regexp -all -inline {\S+\.lib(?:\.gz)?} $body]
}

proc layer_number {layer} {
    if {![regexp {^M(\d+)$} $layer -> number]} {
        fail "layer name $layer is not Mn"
        return 0
    }
    return $number
}

set kit_clock_low  [layer_number [config_value MIN_CLK_ROUTING_LAYER]]
set kit_signal_top [layer_number [config_value MAX_ROUTING_LAYER]]

set lib_dir [file join $platform lib NLDM]
if {[llength $own_libs]} {
    set kit_libs $own_libs
} else {
    set kit_libs {}
    foreach template {WC_NLDM_LIB_FILES_T TC_NLDM_LIB_FILES_T BC_NLDM_LIB_FILES_T} {
        foreach file [config_list $template] {
            foreach vt {L R SL} {
                set name [file tail [string map [list PLACEHOLDER $vt] $file]]
                lappend kit_libs [file join $lib_dir $name]
            }
        }
    }
    foreach name $macro_names {
        lappend kit_libs [file join $lib_dir $name.lib]
    }
}

# ------------------------------------------------------------------------------
# Liberty copies
# ------------------------------------------------------------------------------

set header_pattern {^\s*(?:pin|bus)\s*\(\s*"?([^)"]*?)"?\s*\)\s*\{}

proc read_liberty_text {path} {
    set channel [open $path rb]
    if {[string match *.gz $path]} {
        zlib push gunzip $channel
    }
    fconfigure $channel -translation auto
    set text [read $channel]
    close $channel
    return $text
}

proc write_liberty_text {path text} {
    set channel [open $path.part wb]
    if {[string match *.gz $path]} {
        zlib push gzip $channel -level 1
    }
    fconfigure $channel -translation lf
    puts -nonewline $channel $text
    close $channel
    file rename -force $path.part $path
}

proc braces {line} {
    expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}
}

# The value in the library's own time unit
proc in_unit {ps scale} {
    format %.6g [expr {$ps / $scale}]
}

# Pin attributes come before the pin's groups in the kit; anything else is refused
# so that no limit is set on a pin whose class was not seen.
proc flush_pin {} {
    global pin scale limit kit_min output
    if {$scale == 0} {
        lappend output {*}$pin(lines)
        return
    }
    set class [expr {$pin(clock) ? "clock" : "data"}]
    set target [in_unit $limit($class) $scale]
    set lines $pin(lines)
    if {$pin(transition) >= 0} {
        set line [lindex $lines $pin(transition)]
        regexp {max_transition\s*:\s*([-0-9.eE+]+)} $line -> kit_value
        set kit_ps [expr {$kit_value * $scale}]
        regsub {(max_transition\s*:\s*)[-0-9.eE+]+} $line "\\1$target" line
        lset lines $pin(transition) $line
        if {![info exists kit_min($class)] || $kit_ps < $kit_min($class)} {
            set kit_min($class) $kit_ps
        }
    } elseif {$pin(clock)} {
        set line [lindex $lines $pin(clock_line)]
        regexp {^(\s*)} $line -> indent
        set lines [linsert $lines $pin(clock_line)+1 "${indent}max_transition : $target;"]
        set kit_min(clock,default) 1
    }
    lappend output {*}$lines
}

proc tighten {source target} {
    global header_pattern limit pin scale kit_min output
    array unset kit_min
    array unset pin
    set output {}
    set scale 0
    set default_line -1
    set library ""
    set depth 0
    set pin_depth 0
    set in_header 0

    set text [read_liberty_text $source]
    foreach line [split $text \n] {
        set step 0
        if {[string first "\{" $line] >= 0 || [string first "\}" $line] >= 0} {
            set step [braces $line]
        }

        if {$in_header} {
            if {$step != 0} {
                set in_header 0
                flush_pin
            } else {
                if {[regexp {^\s*clock\s*:\s*true\s*;} $line]} {
                    set pin(clock) 1
                    set pin(clock_line) [llength $pin(lines)]
                } elseif {[regexp {^\s*max_transition\s*:} $line]} {
                    set pin(transition) [llength $pin(lines)]
                }
                lappend pin(lines) $line
                continue
            }
        }

        if {$pin_depth && $depth == $pin_depth && $step == 0} {
            if {[regexp {^\s*(clock|max_transition)\s*:} $line]} {
                fail "[file tail $source]: $pin(name) sets [string trim $line] after its groups"
            }
        }

        if {$depth == 0 && $library eq ""} {
            regexp {^\s*library\s*\(\s*"?([^)"]+)"?\s*\)} $line -> library
        }

        if {$depth == 1} {
            if {[regexp {^\s*time_unit\s*:\s*"?1(ps|ns)"?\s*;} $line -> unit]} {
                set scale [expr {$unit eq "ns" ? 1000.0 : 1.0}]
            }
            if {[regexp {^\s*default_max_transition\s*:\s*([-0-9.eE+]+)} $line -> kit_value]} {
                set default_line [llength $output]
                set default_value $kit_value
            }
        }

        if {$depth >= 2 && $step > 0 && [regexp $header_pattern $line -> name]} {
            if {$pin_depth} {
                fail "[file tail $source]: pin $name lies inside $pin(name)"
            }
            array unset pin
            set pin(name) $name
            set pin(lines) [list $line]
            set pin(clock) 0
            set pin(clock_line) -1
            set pin(transition) -1
            set in_header 1
            set pin_depth [expr {$depth + $step}]
            set depth $pin_depth
            continue
        }

        set depth [expr {$depth + $step}]
        if {$pin_depth && $depth < $pin_depth} {
            set pin_depth 0
        }
        lappend output $line
    }

    set name [file tail $source]
    if {$library eq ""} {
        fail "$name: no library group"
        return
    }
    if {$scale == 0} {
        fail "$library: time_unit is not 1ps or 1ns"
        return
    }
    if {$default_line < 0} {
        fail "$library: no default_max_transition"
        return
    }
    if {$depth != 0 || $in_header} {
        fail "$library: braces do not balance"
        return
    }

    set kit_default [expr {$default_value * $scale}]
    set line [lindex $output $default_line]
    regsub {(default_max_transition\s*:\s*)[-0-9.eE+]+} $line "\\1[in_unit $limit(data) $scale]" line
    lset output $default_line $line

    set looser [judge "default_max_transition" $library $kit_default $limit(data) upper " ps"]
    if {[info exists kit_min(data)]} {
        incr looser [judge "max_transition data pins" $library $kit_min(data) $limit(data) upper " ps"]
    }
    if {[info exists kit_min(clock,default)]} {
        incr looser [judge "max_transition clock pins" "$library (default)" $kit_default $limit(clock) upper " ps"]
    }
    if {[info exists kit_min(clock)]} {
        incr looser [judge "max_transition clock pins" $library $kit_min(clock) $limit(clock) upper " ps"]
    }
    if {![info exists kit_min(clock)] && ![info exists kit_min(clock,default)] && ![info exists kit_min(data)]} {
        fail "$library: no pin with a transition limit or a clock attribute"
        return
    }

    # A copy that would loosen the kit is removed, so that no flow can pick it up.
    if {$looser} {
        file delete $target
    } else {
        write_liberty_text $target [join $output \n]
    }
}

file mkdir [file join $out_dir lib]
set written {}
foreach source $kit_libs {
    if {![file readable $source]} {
        fail "can't read $source"
        continue
    }
    set target [file join $out_dir lib [file tail $source]]
    set errors_before $errors
    tighten $source $target
    if {$errors > $errors_before} {
        file delete $target
    }
    if {[file exists $target]} {
        lappend written $target
    }
}

# ------------------------------------------------------------------------------
# Derates and layers
# ------------------------------------------------------------------------------

foreach role {slow typical fast} {
    foreach kind {cell macro} {
        judge "derate late" "$role $kind" 1.0 $derate($role,$kind,late) lower
        judge "derate early" "$role $kind" 1.0 $derate($role,$kind,early) upper
    }
}

foreach level {ndt_part ndt_top} {
    lassign $clock_layers($level) low high
    judge "clock layer lowest" $level $kit_clock_low [layer_number $low] lower
    judge "clock layer highest" $level $kit_signal_top [layer_number $high] upper
    judge "signal layer highest" $level $kit_signal_top [layer_number $signal_top($level)] upper
}

# ------------------------------------------------------------------------------
# Settings for the constraints and the flow
# ------------------------------------------------------------------------------

set settings {}
lappend settings "# generated by scripts/automotive_view.tcl, do not edit"
lappend settings "# kit: [file normalize $platform]"
lappend settings ""
lappend settings [format "set %-42s %s" "automotive(max_transition,data)" [format %g $limit(data)]]
lappend settings [format "set %-42s %s" "automotive(max_transition,clock)" [format %g $limit(clock)]]
foreach key [lsort [array names derate]] {
    lappend settings [format "set %-42s %s" "automotive(derate,$key)" $derate($key)]
}
foreach level {ndt_part ndt_top} {
    lappend settings [format "set %-42s {%s}" "automotive(clock_layers,$level)" $clock_layers($level)]
    lappend settings [format "set %-42s %s" "automotive(signal_top,$level)" $signal_top($level)]
}
lappend settings [format "set %-42s {%s}" "automotive(lib_dir)" [file join $out_dir lib]]
foreach {role corner} {slow SS typical TT fast FF} {
    set files [lsearch -all -inline $written "*_${corner}_*"]
    lappend settings [format "set %-42s {%s}" "automotive(libs,$role)" $files]
}
set macro_files [lmap file $written {
    expr {[string match fake* [file tail $file]] ? $file : [continue]}
}]
lappend settings [format "set %-42s {%s}" "automotive(libs,macros)" $macro_files]

# Settings are withheld on any failure, so that no constraint reads a view
# that was not checked.
file delete [file join $out_dir view.tcl]
if {!$failed} {
    set channel [open [file join $out_dir view.tcl] w]
    puts $channel [join $settings \n]
    close $channel
}

set channel [open [file join $out_dir report.txt] w]
puts $channel "# generated by scripts/automotive_view.tcl, do not edit"
puts $channel [format "# %-28s %-44s %10s %10s  %s" limit scope kit derived verdict]
puts $channel [join $report \n]
puts $channel [expr {$failed ? "RESULT FAIL" : "RESULT PASS"}]
close $channel

puts [expr {$failed ? "automotive view: FAIL, see [file join $out_dir report.txt]" : "automotive view: PASS ([llength $written] libraries)"}]
exit $failed
