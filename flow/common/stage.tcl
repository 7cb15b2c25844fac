# libraries by corner
# A session of one corner reads its views without naming the corner.
proc read_libraries {{corners slow}} {
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        foreach lib [set ::${corner}_libs] {
            if {[llength $corners] > 1} {
                read_liberty -corner $corner $lib
            } else {
                read_liberty $lib
            }
        }
    }
}

proc load_stage {database {corners slow}} {
    read_db $database
    read_libraries $corners
    read_checked_sdc $::sdc_file
    source $::platform/setRC.tcl
}

# A constraint that matches nothing fails the stage, because a renamed register would otherwise
# drop an exception silently.
proc read_checked_sdc {file} {
    set commands {get_ports get_pins get_cells get_nets get_clocks}
    namespace eval ::sdc_check { set misses {} }
    foreach command $commands {
        rename ::$command ::sdc_check::$command
        proc ::$command {args} [string map [list COMMAND $command] {
            set found [::sdc_check::COMMAND {*}$args]
            if {![llength $found] && "-quiet" ni $args} {
                lappend ::sdc_check::misses "COMMAND $args"
            }
            return $found
        }]
    }
    read_sdc $file
    foreach command $commands {
        rename ::$command {}
        rename ::sdc_check::$command ::$command
    }
    if {[llength $::sdc_check::misses]} {
        foreach miss $::sdc_check::misses {
            puts "constraint matches nothing: $miss"
        }
        error "[llength $::sdc_check::misses] constraints in $file match nothing"
    }
}

proc save_stage {database} {
    write_db $database
}
