lassign $argv corner from to

# Sign-off extracts the slow corner with the nominal capacitance times 1.12 and the fast one
# times 0.88. The hand-off SPEF of those corners is scaled the same way from the nominal one.
set factors {slow 1.12 typ 1.0 fast 0.88}
if {![dict exists $factors $corner]} {
    error "no capacitance factor for corner $corner"
}
set factor [dict get $factors $corner]

set in [open $from]
set out [open $to.new w]
set section ""
set nets 0
while {[gets $in line] >= 0} {
    if {[regexp {^(\*D_NET\s+\S+\s+)(\S+)$} $line -> head total]} {
        set line "$head[format %.6g [expr {$total * $factor}]]"
        incr nets
    } elseif {[string index $line 0] eq "*"} {
        regexp {^\S+} $line section
    } elseif {$section eq "*CAP" && [regexp {^(\S+\s+\S+.*\s)(\S+)$} $line -> head value]} {
        set line "$head[format %.6g [expr {$value * $factor}]]"
    }
    puts $out $line
}
close $in
close $out

if {!$nets} {
    file delete $to.new
    error "$from holds no nets"
}
file rename -force $to.new $to
puts "$to: $nets nets, capacitance times $factor"
