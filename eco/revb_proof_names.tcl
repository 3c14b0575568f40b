# Names of the proof's copy of the rewired netlist: each spare flip-flop that the patch uses takes
# the name of the register of the patched RTL that it stands for, and so does its output net, by
# which the proof pairs registers.
set file [open $::env(REVB_REGISTERS)]
foreach line [split [read -nonewline $file] \n] {
    lassign $line spare register
    set inst [$block findInst $spare]
    if {$inst eq "NULL"} {
        utl::error ECO 140 "no spare flip-flop $spare in the rewired netlist"
    }
    [[$inst findITerm Q] getNet] rename $register
    $inst rename $register
}
close $file
