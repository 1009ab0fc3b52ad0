# The block's own timing of each port at one corner, as the Liberty view should give it:
# setup and hold of each input against each clock, and clock to output of each output.
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_db $::env(CHECK_DB)
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)

# Port delays count from the clock at its pin, with no uncertainty, because the view's
# arcs count from there and the chip adds its own uncertainty.
set clocks {core_clk hclk}
set_clock_uncertainty 0 [get_clocks $clocks]
set inputs {}
foreach port [all_inputs] {
    if {[get_name $port] ni $clocks} {
        lappend inputs $port
    }
}
set outputs [all_outputs]
set_input_transition $::env(CHECK_SLEW) [all_inputs]
set_load $::env(CHECK_LOAD) $outputs

set handle [open $::env(CHECK_OUT) w]
puts $handle "port\tclock\tkind\tns"
foreach clock $clocks {
    unset_input_delay $inputs
    unset_output_delay $outputs
    set_input_delay 0 -clock $clock $inputs
    set_output_delay 0 -clock $clock $outputs
    set period [get_property [get_clocks $clock] period]

    # inputs to their first registers
    foreach port $inputs {
        foreach {side kind} {max setup min hold} {
            foreach end [find_timing_paths -from $port -to [get_clocks $clock] -path_delay $side \
                    -group_path_count 1 -endpoint_path_count 1] {
                set slack [get_property $end slack]
                set figure [expr {$side eq "max" ? $period - $slack : -$slack}]
                puts $handle [format "%s\t%s\t%s\t%.6f" [get_name $port] $clock $kind $figure]
            }
        }
    }

    # clock to output
    foreach port $outputs {
        foreach {side kind} {max output_max min output_min} {
            foreach end [find_timing_paths -from [get_clocks $clock] -to $port -path_delay $side \
                    -group_path_count 1 -endpoint_path_count 1] {
                puts $handle [format "%s\t%s\t%s\t%.6f" [get_name $port] $clock $kind \
                    [get_property $end arrival]]
            }
        }
    }
}
close $handle
puts "check_views_timing: wrote $::env(CHECK_OUT)"
