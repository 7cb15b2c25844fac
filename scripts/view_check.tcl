proc environment {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set corner [environment VIEW_CORNER slow]
set corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
if {![dict exists $corner_names $corner]} {
    puts "FAIL $corner view check: no corner $corner"
    exit 1
}
set signoff_corner [dict get $corner_names $corner]
set handoff [environment HANDOFF_DIR build/handoff]
set view_lib [environment VIEW_LIB $handoff/sorata_upsr/sorata_upsr_$signoff_corner.lib]
set source [environment VIEW_SOURCE flat]
set failed 0

# the functional constraints' set_load on every output
set output_load 0.020

proc fail {text} {
    puts "FAIL $::corner $text"
    set ::failed 1
}

# Liberty reader
# The view is read line by line into its table templates and the timing
# groups of each pin. A line of any other form fails the check.
set templates {}
set pins {}

proc read_view {file} {
    set channel [open $file]
    set stack {}
    set number 0
    set pending ""
    while {[gets $channel line] >= 0} {
        incr number
        if {$pending ne ""} {
            append pending [string trimright [string trim $line] \\]
            if {[regexp {^(.*)\);$} $pending -> text]} {
                view_attribute $stack values $text $file:$number
                set pending ""
            }
            continue
        }
        if {[regexp {^\s*$} $line] || [regexp {^\s*/\*.*\*/\s*$} $line]} {
            continue
        }
        if {[regexp {^\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{\s*$} $line -> kind name]} {
            view_open $stack $kind $name
            lappend stack [list $kind $name]
            continue
        }
        if {[regexp {^\s*\}\s*$} $line]} {
            if {![llength $stack]} {
                error "$file:$number: a brace closes no group"
            }
            view_close $stack
            set stack [lrange $stack 0 end-1]
            continue
        }
        if {[regexp {^\s*values\((.*)\\$} $line -> text]} {
            set pending "$text"
            continue
        }
        if {[regexp {^\s*(\w+)\s*:\s*(.*?)\s*;\s*$} $line -> key value]} {
            view_attribute $stack $key [string trim $value \"] $file:$number
            continue
        }
        if {[regexp {^\s*(\w+)\s*\((.*)\)\s*;\s*$} $line -> key value]} {
            view_attribute $stack $key $value $file:$number
            continue
        }
        error "$file:$number: unparsed line: $line"
    }
    close $channel
    if {[llength $stack] || $pending ne ""} {
        error "$file: ends inside a group"
    }
}

proc view_open {stack kind name} {
    set parent [lindex $stack end 0]
    switch -- $kind {
        lu_table_template { dict set ::templates $name {} }
        pin { set ::pin $name; dict set ::pins $name [dict create direction "" timing {}] }
        timing { set ::timing [dict create related_pin "" timing_type "" early 0 tables {}] }
        default {
            if {$parent eq "timing"} {
                set ::table [dict create kind $kind template $name rows {}]
            }
        }
    }
}

proc view_close {stack} {
    lassign [lindex $stack end] kind name
    set parent [lindex $stack end-1 0]
    if {$parent eq "timing"} {
        dict set ::timing tables [dict get $::table kind] $::table
    } elseif {$kind eq "timing" && $parent eq "pin"} {
        dict with ::pins $::pin {
            lappend timing $::timing
        }
    }
}

proc view_attribute {stack key value where} {
    lassign [lindex $stack end] kind name
    set parent [lindex $stack end-1 0]
    if {$kind eq "lu_table_template"} {
        if {[string match index_* $key]} {
            set value [numbers [string map {\" ""} $value] $where]
        }
        dict set ::templates $name $key $value
    } elseif {$kind eq "pin" && $key eq "direction"} {
        dict set ::pins $::pin direction $value
    } elseif {$kind eq "timing"} {
        if {$key eq "sdf_cond"} {
            dict set ::timing early 1
        } elseif {$key in {related_pin timing_type}} {
            dict set ::timing $key $value
        }
    } elseif {$parent eq "timing" && $key eq "values"} {
        set rows [lmap row [regexp -all -inline {"[^"]*"} $value] { numbers [string trim $row \"] $where }]
        if {![llength $rows]} {
            error "$where: a table without values"
        }
        dict set ::table rows $rows
    }
}

proc numbers {text where} {
    set found [split [string map {" " ""} $text] ,]
    foreach number $found {
        if {![string is double -strict $number]} {
            error "$where: '$number' is not a number"
        }
    }
    return $found
}

# table lookup
# A table is interpolated, or extrapolated from its last two points, along
# each of its template's variables at the values given in the dict.
proc interpolate {index values at} {
    if {[llength $index] == 1} {
        return [lindex $values 0]
    }
    set last [expr {[llength $index] - 2}]
    for {set i 0} {$i < $last && $at > [lindex $index $i+1]} {incr i} {}
    set low [lindex $index $i]
    set high [lindex $index $i+1]
    set share [expr {($at - $low) / ($high - $low)}]
    expr {[lindex $values $i] + $share * ([lindex $values $i+1] - [lindex $values $i])}
}

proc lookup {table variables} {
    set rows [dict get $table rows]
    set template [dict get $table template]
    if {$template eq "scalar"} {
        return [lindex $rows 0 0]
    }
    if {![dict exists $::templates $template]} {
        error "table template $template is not defined"
    }
    set layout [dict get $::templates $template]
    foreach key {variable_1 variable_2} {
        if {[dict exists $layout $key] && ![dict exists $variables [dict get $layout $key]]} {
            error "no value given for [dict get $layout $key]"
        }
    }
    set first [dict get $layout index_1]
    set first_at [dict get $variables [dict get $layout variable_1]]
    if {![dict exists $layout variable_2]} {
        return [interpolate $first [lindex $rows 0] $first_at]
    }
    set second [dict get $layout index_2]
    set second_at [dict get $variables [dict get $layout variable_2]]
    set column [lmap row $rows { interpolate $second $row $second_at }]
    interpolate $first $column $first_at
}

# The view was written without driving cells, so the slew at every input
# and clock pin is zero. Outputs carry the constraints' load.
set boundary [dict create related_pin_transition 0.0 constrained_pin_transition 0.0 \
    input_net_transition 0.0 total_output_net_capacitance $output_load]

if {[catch {read_view $view_lib} message]} {
    fail "view $view_lib: $message"
    exit 1
}
puts "NOTE $corner view $view_lib: [dict size $pins] pins, [dict size $templates] table templates"

# the view's figures
# Each port group is a bus or a single pin. A figure of a group is the worst
# of its pins: the largest setup and hold constraint, the latest late and the
# earliest early clock-to-output.
proc group_of {pin} {
    regsub {\[\d+\]$} $pin {}
}

set view_figures {}
set view_clocks {}
set groups {}
set members {}
dict for {pin data} $pins {
    set group [group_of $pin]
    dict set groups $group [dict get $data direction]
    dict lappend members $group $pin
    foreach timing [dict get $data timing] {
        set type [dict get $timing timing_type]
        set tables [dict get $timing tables]
        set related [dict get $timing related_pin]
        switch -- $type {
            min_clock_tree_path - max_clock_tree_path {
                set side [expr {$type eq "min_clock_tree_path" ? "min" : "max"}]
                foreach {kind edge} {cell_rise rise cell_fall fall} {
                    if {[dict exists $tables $kind]} {
                        dict set view_clocks $pin "$side $edge" [lookup [dict get $tables $kind] $boundary]
                    }
                }
            }
            setup_rising - hold_rising {
                set check [expr {$type eq "setup_rising" ? "setup" : "hold"}]
                foreach kind {rise_constraint fall_constraint} {
                    if {![dict exists $tables $kind]} continue
                    set value [lookup [dict get $tables $kind] $boundary]
                    set key [list $group $related $check]
                    if {![dict exists $view_figures $key] || $value > [dict get $view_figures $key]} {
                        dict set view_figures $key $value
                    }
                }
            }
            rising_edge {
                set side [expr {[dict get $timing early] ? "min" : "max"}]
                foreach kind {cell_rise cell_fall} {
                    if {![dict exists $tables $kind]} continue
                    set value [lookup [dict get $tables $kind] $boundary]
                    set key [list $group $related "clock-to-output $side"]
                    if {![dict exists $view_figures $key]
                        || ($side eq "max" && $value > [dict get $view_figures $key])
                        || ($side eq "min" && $value < [dict get $view_figures $key])} {
                        dict set view_figures $key $value
                    }
                }
            }
            min_pulse_width - minimum_period {}
            default {
                fail "view pin $pin: timing type $type is not compared"
            }
        }
    }
}

# design and constraints
# The constraints are those of the session that wrote the view: the
# functional SDC without its driving cells. Derates and uncertainty are then
# taken out, because the view's clock tree paths and clock-to-output arcs are
# nominal and its user applies both.
# The constraints' port delays stay out as well, since a delay taken from a
# reference pin can be neither replaced nor unset. The view's own are set below.
set ignored {set_driving_cell set_input_delay set_output_delay}
foreach command $ignored {
    rename $command view_check_$command
    proc $command {args} {}
}
if {$source ni {flat own}} {
    fail "no source $source: flat or own"
    exit 1
}
set reading {
    if {$source eq "flat"} {
        set ::env(STA_MODE) func
        set ::env(STA_CORNER) $corner
        source [file join [file dirname [info script]] flat_timing.read.tcl]
        if {!$flat} {
            error "no top-level netlist at $top_netlist"
        }
    } else {
        # the view's own inputs: the top's netlist and parasitics, with the
        # partition by its view
        set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
        set ram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
        read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$signoff_corner.lib
        read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$ram_corner.lib
        read_liberty $handoff/upsr_port/upsr_port_$signoff_corner.lib
        read_verilog $handoff/sorata_upsr/sorata_upsr.v
        link_design sorata_upsr
        set spef $handoff/sorata_upsr/sorata_upsr_$signoff_corner.spef
        read_spef $spef
        set ::clock_tree_built 1
        read_sdc constraints/sorata_upsr.func.sdc
        read_spef $spef
        set_propagated_clock [all_clocks]
    }
}
if {[catch $reading message]} {
    fail "$source timing: $message"
    exit 1
}
foreach command $ignored {
    rename $command {}
    rename view_check_$command $command
}

unset_timing_derate
foreach clock [all_clocks] {
    set_clock_uncertainty -setup 0.0 $clock
    set_clock_uncertainty -hold 0.0 $clock
}

# clocks by their source port
set clock_of {}
set period_of {}
foreach clock [all_clocks] {
    set port [get_full_name [lindex [get_property $clock sources] 0]]
    dict set clock_of $port [get_name $clock]
    dict set period_of $port [sta::time_sta_ui [$clock period]]
}

# The tolerance is 2% of the period of the clock that the item is timed by,
# or 20 ps, whichever is larger.
proc tolerance {clock_port} {
    expr {max(0.02 * [dict get $::period_of $clock_port], 0.020)}
}

set items 0
proc compare {item clock_port view flat} {
    incr ::items
    set limit [tolerance $clock_port]
    set difference [expr {$view - $flat}]
    set verdict [expr {abs($difference) <= $limit + 1e-6 ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        set ::failed 1
    }
    puts [format "%s %s %-44s view %7.3f  %s %7.3f  difference %+.3f  tolerance %.3f ns" \
        $verdict $::corner $item $view $::source $flat $difference $limit]
}

# clock latency
# The timer's own report gives the earliest and latest arrival of each edge
# at the registers and memories behind the clock port, read from its total
# line under each edge's heading.
proc latency_report {clock} {
    set ::latency_clock $clock
    sta::with_output_to_variable text {
        report_clock_latency -clock [get_clocks $::latency_clock] -include_internal_latency -digits 4
    }
    set figures {}
    set edge ""
    foreach line [split $text \n] {
        if {[regexp {^\s*(rise|fall) -> (rise|fall)\s*$} $line -> from to]} {
            set edge [expr {$from eq $to ? $from : ""}]
        } elseif {$edge ne "" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $line -> early late]} {
            dict set figures "min $edge" $early
            dict set figures "max $edge" $late
            set edge ""
        }
    }
    foreach key {"min rise" "max rise" "min fall" "max fall"} {
        if {![dict exists $figures $key]} {
            return -code error "no $key latency in: $text"
        }
    }
    return $figures
}

dict for {port clock} $clock_of {
    if {![dict exists $view_clocks $port]} {
        fail "latency $port: the view has no clock tree path"
        continue
    }
    if {[catch {latency_report $clock} flat_figures]} {
        fail "latency $port: $flat_figures"
        continue
    }
    foreach side {min max} {
        foreach edge {rise fall} {
            if {![dict exists $view_clocks $port "$side $edge"]} {
                fail "latency $port $side $edge: missing in the view"
                continue
            }
            compare "latency $port $side $edge" $port [dict get $view_clocks $port "$side $edge"] \
                [dict get $flat_figures "$side $edge"]
        }
    }
}

# port groups
# Every data port is timed from or to the rising edge of each clock that the
# view relates it to, at zero delay outside. A setup or hold constraint is
# then the data arrival at the capturing pin less its clock arrival, plus or
# minus the pin's own check. A clock-to-output is the arrival at the port.
# The scan chain ends, loss of signal and the resets are bounded by
# set_max_delay alone in the functional constraints, with no budget against a
# clock, so their clock arcs in the view have no counterpart to compare with.
set bounded_only {scan_in scan_out rx_los0 rx_los1 rx_los2 rx_los3 sys_rst_n rx_rst_n0 rx_rst_n1 rx_rst_n2 rx_rst_n3}

set data_groups {}
foreach group [lsort [dict keys $groups]] {
    set clock_ports [lmap port [dict get $members $group] { expr {[dict exists $clock_of $port] ? $port : [continue]} }]
    if {[llength $clock_ports]} continue
    if {$group in $bounded_only} {
        puts "NOTE $corner $group: not compared, bounded by set_max_delay alone"
        continue
    }
    lappend data_groups $group
}
foreach group $bounded_only {
    if {![dict exists $groups $group]} {
        fail "$group: no such port group in the view"
    }
}

proc group_ports {group} {
    get_ports [dict get $::members $group]
}

proc ports_of {direction} {
    set found {}
    foreach group $::data_groups {
        if {[dict get $::groups $group] eq $direction} {
            lappend found {*}[dict get $::members $group]
        }
    }
    get_ports $found
}

set inputs [ports_of input]
set outputs [ports_of output]

# Port delays are kept by clock and edge, so each is taken off by those.
proc clear_port_delays {} {
    foreach clock [all_clocks] {
        foreach edge {{} -clock_fall} {
            unset_input_delay -clock $clock {*}$edge $::inputs
            unset_output_delay -clock $clock {*}$edge $::outputs
        }
    }
}

proc flat_figure {group clock check} {
    set ports [group_ports $group]
    set capture [get_clocks $clock]
    switch -- $check {
        setup { set ends [find_timing_paths -from $ports -to $capture -path_delay max -group_path_count 20 -endpoint_path_count 1] }
        hold { set ends [find_timing_paths -from $ports -to $capture -path_delay min -group_path_count 20 -endpoint_path_count 1] }
        "clock-to-output max" { set ends [find_timing_paths -from $capture -to $ports -path_delay max -group_path_count 20 -endpoint_path_count 1] }
        "clock-to-output min" { set ends [find_timing_paths -from $capture -to $ports -path_delay min -group_path_count 20 -endpoint_path_count 1] }
    }
    set worst ""
    foreach end $ends {
        if {[$end is_unconstrained]} continue
        if {[$end is_path_delay]} {
            return -code error "[get_full_name [[$end path] pin]] is timed by a path delay, not by $clock"
        }
        set arrival [$end data_arrival_time]
        switch -- $check {
            setup { set value [expr {$arrival + [$end margin] - [$end target_clk_delay]}] }
            hold { set value [expr {[$end target_clk_delay] + [$end margin] - $arrival}] }
            default { set value $arrival }
        }
        set value [sta::time_sta_ui $value]
        if {$worst eq "" || ($check eq "clock-to-output min" ? $value < $worst : $value > $worst)} {
            set worst $value
        }
    }
    return $worst
}

# One clock at a time, so that every path starts and ends on the same clock.
set measured {}
dict for {port clock} $clock_of {
    clear_port_delays
    set_input_delay 0.0 -clock [get_clocks $clock] $inputs
    set_output_delay 0.0 -clock [get_clocks $clock] $outputs
    foreach group $data_groups {
        set checks [expr {[dict get $groups $group] eq "input" ? {setup hold} : {"clock-to-output max" "clock-to-output min"}}]
        foreach check $checks {
            if {[catch {flat_figure $group $clock $check} value]} {
                dict set measured [list $group $port $check] [list error $value]
            } else {
                dict set measured [list $group $port $check] [list value $value]
            }
        }
    }
}

foreach group $data_groups {
    set compared 0
    foreach key [dict keys $measured] {
        lassign $key name port check
        if {$name ne $group} continue
        lassign [dict get $measured $key] kind flat_value
        set in_view [dict exists $view_figures $key]
        if {$kind eq "error"} {
            if {$in_view} {
                incr compared
                fail "$check $group ($port): $flat_value"
            }
            continue
        }
        if {!$in_view && $flat_value eq ""} continue
        incr compared
        if {!$in_view} {
            fail [format "%s %s (%s): no arc in the view, %s timing gives %.3f ns" $check $group $port $source $flat_value]
        } elseif {$flat_value eq ""} {
            fail [format "%s %s (%s): view %.3f ns, no path in %s timing" $check $group $port [dict get $view_figures $key] $source]
        } else {
            compare "$check $group ($port)" $port [dict get $view_figures $key] $flat_value
        }
    }
    if {!$compared} {
        puts "NOTE $corner $group: no arc in the view and no path in $source timing"
    }
}

# an arc of the view that nothing above compared
dict for {key value} $view_figures {
    if {![dict exists $measured $key] && [lindex $key 0] ni $bounded_only} {
        fail "[lindex $key 2] [lindex $key 0] ([lindex $key 1]): view [format %.3f $value] ns, not measured"
    }
}

if {!$items} {
    fail "view check: nothing compared"
}
if {$failed} {
    puts "FAIL $corner view check of $view_lib against $source timing: some of $items items differ or are missing"
    exit 1
}
puts "PASS $corner view check of $view_lib against $source timing: $items items within tolerance"
exit 0
