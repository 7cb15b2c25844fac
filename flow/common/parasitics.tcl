# Sign-off extracts the wires with the nominal rules, the technology LEF's
# resistance per cut, and the capacitance times 1.12 at slow and 0.88 at fast.
set ::capacitance_factors {slow 1.12 typ 1.0 fast 0.88}

# The platform's layer settings leave a tenth of the LEF's resistance per cut
# in the database (2 ohms on Via1 to Via4 against 20). The partition's views
# are extracted with the LEF's values, as sign-off extracts.
proc use_cut_resistances {lef} {
    set file [open $lef]
    set layer ""
    set cut 0
    set found {}
    while {[gets $file line] >= 0} {
        set words [regexp -all -inline {[^\s;]+} $line]
        switch -- [lindex $words 0] {
            LAYER {
                set layer [lindex $words 1]
                set cut 0
            }
            TYPE {
                set cut [expr {$layer ne "" && [lindex $words 1] eq "CUT"}]
            }
            RESISTANCE {
                if {$cut && [string is double -strict [lindex $words 1]]} {
                    dict set found $layer [lindex $words 1]
                }
            }
            END {
                set layer ""
                set cut 0
            }
        }
    }
    close $file
    if {![dict size $found]} {
        error "no cut resistance in $lef"
    }
    dict for {name ohms} $found {
        [[ord::get_db_tech] findLayer $name] setResistance $ohms
    }
    return $found
}

# A copy of a SPEF with every capacitance scaled by a factor.
proc scale_spef {from to factor} {
    set in [open $from]
    set out [open $to w]
    set capacitances 0
    while {[gets $in line] >= 0} {
        if {[string match {\*D_NET *} $line]} {
            regexp {^(\S+ \S+ )(\S+)$} $line -> head value
            set line "$head[expr {$value * $factor}]"
        } elseif {[string match {\*CAP*} $line]} {
            set capacitances 1
        } elseif {[string index $line 0] eq "*"} {
            set capacitances 0
        } elseif {$capacitances && [regexp {^(.*\s)(\S+)$} $line -> head value]} {
            set line "$head[expr {$value * $factor}]"
        }
        puts $out $line
    }
    close $in
    close $out
}
