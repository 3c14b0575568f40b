# port budgets count from the mean arrival of the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# repair may use only cells that the late kit keeps: plain buffers and the shortest delay cell
set banned {}
set list [open $::env(LATE_KIT_BANNED)]
foreach line [split [read $list] "\n"] {
    set cell [string trim [lindex [split $line "#"] 0]]
    if {$cell ne ""} {
        lappend banned $cell
    }
}
close $list
set_dont_use $banned

repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
