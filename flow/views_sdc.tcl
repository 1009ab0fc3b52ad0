# usage: tclsh flow/views_sdc.tcl MODE CONSTRAINTS OUTPUT COMMIT
# Runs the block's constraints in plain Tcl, with every SDC command and object query
# standing in as a procedure that writes the command out with its values resolved.

lassign $argv mode constraints output commit

set kept {create_clock set_clock_uncertainty set_case_analysis set_input_delay set_output_delay \
    set_max_delay set_false_path set_min_delay set_multicycle_path set_clock_groups set_disable_timing}
set dropped {set_propagated_clock set_driving_cell set_load set_timing_derate}
set queries {get_ports get_cells get_pins get_nets get_clocks all_inputs all_outputs all_clocks}

set source_lines [split [read [set handle [open $constraints]]] \n]
close $handle
set written {}
set commented {}

# The comment block nearest above a line of the constraints, within its paragraph, each
# block once: the reason right above an exception, or the label above a group of budgets.
proc comments_above {line} {
    set block {}
    for {set index [expr {$line - 2}]} {$index >= 0} {incr index -1} {
        set text [string trim [lindex $::source_lines $index]]
        if {$text eq ""} {
            break
        }
        if {[string match "#*" $text]} {
            set block [linsert $block 0 $index]
        } elseif {[llength $block]} {
            break
        }
    }
    if {![llength $block] || [lindex $block 0] in $::commented} {
        return {}
    }
    lappend ::commented {*}$block
    return [lmap index $block {string trim [lindex $::source_lines $index]}]
}

proc caller_line {} {
    for {set level [info frame]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {[dict get $frame type] eq "source" && [dict get $frame file] eq [file normalize $::constraints]} {
            return [dict get $frame line]
        }
    }
    error "views_sdc: a command ran outside $::constraints"
}

proc emit {command args} {
    set line [caller_line]
    set comments [comments_above $line]
    if {[llength $comments] && [llength $::written] && [lindex $::written end] ne ""} {
        lappend ::written ""
    }
    lappend ::written {*}$comments
    set words [list $command]
    foreach word $args {
        if {[string match {\[*\]} $word] || [string is double -strict $word] || [regexp {^[-\w.]+$} $word]} {
            lappend words $word
        } else {
            lappend words "{$word}"
        }
    }
    lappend ::written [join $words " "]
}

foreach command $kept {
    proc $command {args} "emit $command {*}\$args"
}
foreach command $dropped {
    proc $command {args} {}
}
foreach query $queries {
    proc $query {args} "object_query $query {*}\$args"
}
proc object_query {query args} {
    if {![llength $args]} {
        return "\[$query\]"
    }
    set names [lindex $args end]
    if {[llength $names] > 1 || [string first "\[" $names] >= 0} {
        set names "{[join $names " "]}"
    }
    return "\[[join [list $query {*}[lrange $args 0 end-1] $names] " "]\]"
}

# The port budgets of the constraints count from the mean clock arrival at the registers,
# through a helper of the sign-off command. Here they count from the clock itself.
proc at_mean_arrival {clock} {
    return [list -clock $clock]
}
rename source tcl_source
proc source {file} {
    if {[file tail $file] eq "sdc.tcl" && [file tail [file dirname $file]] eq "signoff"} {
        return
    }
    uplevel 1 [list tcl_source $file]
}

set sdc_mode $mode
source $constraints

set handle [open $output w]
puts $handle [string map [list MODE $mode COMMIT $commit] [string trim {
# Made by make views from commit COMMIT, in mode MODE.
# These are the clocks, case analysis, port budgets and exceptions of constraints/vtu_MODE.sdc,
# as constraints/vtu.sdc sets them in that mode, with each reason given there.
# The chip sets drivers, loads, derates and clock propagation itself, so those lines are left
# out. The block's own budgets count from the mean clock arrival at its registers. Here they
# count from the clock at the block's pin, and the Liberty views hold the insertion delay
# between the two (max_clock_tree_path, min_clock_tree_path).
}]]
puts $handle ""
puts $handle [join $written \n]
close $handle
