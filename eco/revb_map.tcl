set out $::env(REVB_DIR)

foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(REVB_START_ODB)
set block [ord::get_db_block]

# pins of every net before the patch, for the route to find the nets that it changed
set file [open $out/start_pins.txt w]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        puts $file [list [$net getName] {*}[lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]]]
    }
}
close $file

proc pin_of {reference} {
    if {![regexp {^(.+)/([A-Z_0-9]+)$} $reference -> name pin]} {
        utl::error ECO 101 "$reference is not INSTANCE/PIN"
    }
    # the database keeps the brackets of a name escaped
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        utl::error ECO 102 "no instance $name in the database"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        utl::error ECO 103 "$name has no pin $pin"
    }
    return $iterm
}

proc place_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# gate list
set nets {}
set gates {}
set rewires {}
set text ""
foreach path $::env(REVB_PATCH) {
    set file [open $path]
    append text [read $file]
    close $file
}
set number 0
foreach line [split $text \n] {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string match #* $line]} {
        continue
    }
    set words [regexp -all -inline {\S+} $line]
    switch [lindex $words 0] {
        net {
            lassign $words - name reference
            set net [[pin_of $reference] getNet]
            if {$net eq "NULL"} {
                utl::error ECO 104 "line $number: $reference is on no net"
            }
            dict set nets $name $net
        }
        gate {
            set pins {}
            set near ""
            set register ""
            foreach word [lrange $words 2 end] {
                if {[regexp {^register=([\w.]+)$} $word -> name]} {
                    set register $name
                } elseif {[regexp {^near=(\w+)$} $word -> name]} {
                    set near $name
                } elseif {[regexp {^([A-Z_0-9]+)=(\w+)$} $word -> pin name]} {
                    dict set pins $pin $name
                } else {
                    utl::error ECO 105 "line $number: $word is not PIN=NET or near=NET"
                }
            }
            lappend gates [list [lindex $words 1] $pins $number $near $register]
        }
        rewire {
            lassign $words - reference name
            lappend rewires [list [pin_of $reference] $name]
        }
        default {
            utl::error ECO 106 "line $number: unknown statement [lindex $words 0]"
        }
    }
}

# spares of the cluster by kind, from their names spare_cN_KIND_COPY or spare_cN_flop_KIND
set free {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^spare_c\d+_(flop_(?:set|reset)|[a-z0-9]+?)(?:_\d+)?$} $name -> kind] && $kind ne "tie"} {
        dict lappend free $kind $inst
    }
}

# Each gate takes the free spare of its kind nearest to the pins of the net that its near= names, or
# else to the pins that it meets on nets of the database and to those already placed by the patch,
# in the order of the list.
set used {}
set registers {}
set patch_places {}
proc net_places {net} {
    set places {}
    foreach iterm [$net getITerms] {
        lappend places [place_of [$iterm getInst]]
    }
    return $places
}
foreach gate $gates {
    lassign $gate kind pins number near register
    if {![dict exists $free $kind] || [llength [dict get $free $kind]] == 0} {
        utl::error ECO 107 "line $number: no free spare $kind in the cluster"
    }
    set targets {}
    if {$near ne ""} {
        if {![dict exists $nets $near]} {
            utl::error ECO 113 "line $number: near=$near names no net of the database"
        }
        set targets [net_places [dict get $nets $near]]
    } else {
        dict for {pin name} $pins {
            if {[dict exists $nets $name]} {
                lappend targets {*}[net_places [dict get $nets $name]]
            } elseif {[dict exists $patch_places $name]} {
                lappend targets [dict get $patch_places $name]
            }
        }
    }
    set best ""
    set best_distance 1e18
    foreach inst [dict get $free $kind] {
        lassign [place_of $inst] x y
        set distance 0
        foreach target $targets {
            set distance [expr {$distance + abs($x - [lindex $target 0]) + abs($y - [lindex $target 1])}]
        }
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $best]
    lappend used [list $best $pins $number]
    if {$register ne ""} {
        lappend registers [list [$best getName] $register]
    }
    dict for {pin name} $pins {
        set iterm [$best findITerm $pin]
        if {$iterm eq "NULL"} {
            utl::error ECO 108 "line $number: [[$best getMaster] getName] has no pin $pin"
        }
        if {[$iterm isOutputSignal]} {
            dict set patch_places $name [place_of $best]
            # a flip-flop's output keeps its chain net, which the patch takes over
            if {[$iterm getNet] ne "NULL"} {
                dict set nets $name [$iterm getNet]
            }
        }
    }
}

# rewiring
# Inputs leave the group's tie net, outputs drive new nets named revb_NET.
set new_nets {}
proc patch_net {name} {
    global nets new_nets
    if {[dict exists $nets $name]} {
        return [dict get $nets $name]
    }
    set net [odb::dbNet_create [ord::get_db_block] revb_$name]
    dict set nets $name $net
    dict set new_nets $name $net
    return $net
}
set loaded {}
foreach entry $used {
    lassign $entry inst pins number
    # the spares are held against repair, and the hold is lifted only while their pins move
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    dict for {pin name} $pins {
        set iterm [$inst findITerm $pin]
        if {$name in {high low}} {
            # the group's own tie
            regexp {^spare_(c\d+)_} [$inst getName] -> group
            set net [$block findNet spare_${group}_$name]
        } else {
            set net [patch_net $name]
        }
        if {[$iterm getNet] eq $net} {
            continue
        }
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
        $iterm connect $net
        if {![dict exists $new_nets $name] && ![$iterm isOutputSignal]} {
            dict set loaded $name 1
        }
    }
    $inst setDoNotTouch $held
}
foreach entry $rewires {
    lassign $entry iterm name
    if {![dict exists $nets $name]} {
        utl::error ECO 109 "rewire onto $name, which no gate drives"
    }
    $iterm disconnect
    $iterm connect [dict get $nets $name]
}

# spares used, with their distance from the register block's address, write-data and read-data registers
proc nearest {inst pattern} {
    lassign [place_of $inst] x y
    set best 1e18
    foreach other [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [string map {\\ {}} [$other getName]]]} {
            lassign [place_of $other] ox oy
            set best [expr {min($best, hypot($x - $ox, $y - $oy))}]
        }
    }
    microns $best
}
proc microns {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}
set report [open $out/spares_used.rpt w]
puts $report "line spare master x_um y_um address_um wdata_um rdata_um pins"
foreach entry $used {
    lassign $entry inst pins number
    lassign [place_of $inst] x y
    puts $report [format "%d %s %s %.1f %.1f %.0f %.0f %.0f %s" $number [$inst getName] [[$inst getMaster] getName] \
        [microns $x] [microns $y] [nearest $inst {^u_register_port\.address\[}] [nearest $inst {^u_register_port\.wdata\[}] \
        [nearest $inst {^u_registers\.rdata\[}] [join [lmap {pin name} $pins { string cat $pin = $name }] ,]]
}
close $report
utl::info ECO 110 "[llength $used] spares used, [dict size $new_nets] new nets, [dict size $loaded] nets of the database loaded anew, [llength $rewires] pins rewired"

# Patch nets and the nets of the database with new loads, at ss with the late kit's wire
# capacitance on placement estimates, since no driver can then be resized or buffered.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $::env(LATE_KIT_DIR)/setRC.tcl
estimate_parasitics -placement
set report [open $out/patch_nets.rpt w]
puts $report "net kind driver_master driver_pin capacitance_pf slew_ns"
dict for {name net} $nets {
    if {[dict exists $new_nets $name]} {
        set kind new
    } elseif {[dict exists $loaded $name]} {
        set kind loaded
    } else {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} {
        utl::error ECO 111 "patch net [$net getName] has no driver"
    }
    with_output_to_variable text { report_net -digits 5 [$net getName] }
    if {![regexp {Total capacitance: (?:[0-9.]+-)?([0-9.]+)} $text -> capacitance]} {
        utl::error ECO 112 "no capacitance reported for [$net getName]"
    }
    set slew 0
    foreach iterm [$net getITerms] {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    puts $report [format "%s %s %s %s %s %.4f" [$net getName] $kind [[[$driver getInst] getMaster] getName] \
        [[$driver getMTerm] getName] $capacitance $slew]
}
close $report

# the spare flip-flops that stand for registers of the patched RTL, for the proof
set file [open $out/registers.txt w]
foreach pair $registers {
    puts $file $pair
}
close $file

write_db $out/rewired.odb
