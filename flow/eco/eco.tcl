# Metal-only change of a routed level on its spare cells
#
# The change list holds one change a line, and '#' starts a comment:
#
#   cell LABEL KIND PIN=NET ...   an added cell, taken from a free spare of KIND
#   pin INST/PIN NET              an input of a placed cell moved onto NET,
#                                 which an output of the list drives
#   move INST DX                  a placed cell shifted along its row by DX um
#   move @free DX                 the same for the first cell by name with room
#                                 (fill cells under its new place are removed)
#
# KIND is a spare kind of flow/common/spares.tcl. NET is a net of the
# database, INST/PIN for the net on a pin of a placed cell, or a new name,
# which makes a net that one output of the list must drive. CLK=@leaf:PORT
# puts a spare flop on the nearest ungated leaf of the clock tree from PORT.
# A cell may end in near=NET, which takes the free spare nearest NET's pins
# and maps that cell ahead of the others.
# Inputs left out stay tied low and outputs left out stay open. A move is a
# placement change, which a metal-only change must not contain.
#
# ECO_START is the routed database (read only), ECO_CHANGES the list and
# ECO_OUT the folder that receives eco.odb, eco.def and the router's reports.

source [file join [file dirname [info script]] .. common spares.tcl]

# Net of a change list entry, "new" for a name that the database lacks
proc eco_net {block text where} {
    if {[regexp {^(.+)/([^/]+)$} $text -> inst_name pin]} {
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} {
            error "eco: $where: $text is not a connected pin"
        }
        return [[$inst findITerm $pin] getNet]
    }
    set net [$block findNet $text]
    if {$net eq "NULL"} {
        return new
    }
    if {[$net getSigType] in {POWER GROUND} || [string match spare_*_tie_lo $text]} {
        error "eco: $where: $text is a supply or tie net"
    }
    return $net
}

# Whether an existing net has a driver, inside or outside the level
proc eco_driven {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return 1
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return 1
        }
    }
    return 0
}

# Centres of the cells and ports on a net
proc eco_net_points {net} {
    set points {}
    foreach iterm [$net getITerms] {
        lappend points [spare_centre [$iterm getInst]]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $points
}

# Sum over point groups of the distance from a cell to the nearest point of each
proc eco_cost {inst groups} {
    lassign [spare_centre $inst] x y
    set cost 0
    foreach points $groups {
        set best inf
        foreach point $points {
            set d [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
            if {$d < $best} {
                set best $d
            }
        }
        set cost [expr {$cost + $best}]
    }
    return $cost
}

# A spare is free while every input is on its cluster's tie net and no
# output has a load
proc eco_spare_free {inst cluster} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            if {$net eq "NULL" || [$net getName] ne "spare_${cluster}_tie_lo"} {
                return 0
            }
        } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
            if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
                return 0
            }
        }
    }
    return 1
}

# Port that a clock net comes from through buffers alone, or "" behind a
# gate or any other cell
proc eco_clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} {
            return ""
        }
    }
    return ""
}

read_db $::env(ECO_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(ECO_OUT)
file mkdir $out

# change list
set masters {}
foreach {kind master number} $::spare_mix {
    dict set masters $kind $master
}
set cells {}
set pin_moves {}
set moves {}
set list_file [open $::env(ECO_CHANGES)]
set line_number 0
while {[gets $list_file line] >= 0} {
    incr line_number
    set where "[file tail $::env(ECO_CHANGES)]:$line_number"
    set words [regexp -all -inline {\S+} [regsub {#.*} $line {}]]
    if {![llength $words]} continue
    switch -- [lindex $words 0] {
        cell {
            lassign $words - label kind
            if {[llength $words] < 4 || [dict exists $cells $label]} {
                error "eco: $where: a cell needs a new label, a kind and pins"
            }
            if {![dict exists $masters $kind]} {
                error "eco: $where: no spare kind '$kind' ([join [dict keys $masters] {, }])"
            }
            set master [[ord::get_db] findMaster [dict get $masters $kind]]
            set pins {}
            set near ""
            foreach word [lrange $words 3 end] {
                if {[regexp {^near=(.+)$} $word -> near]} {
                    set near_net [$block findNet $near]
                    if {$near_net eq "NULL" || ![llength [eco_net_points $near_net]]} {
                        error "eco: $where: near=$near is not a placed net"
                    }
                    continue
                }
                if {![regexp {^([^=]+)=(.+)$} $word -> pin text]} {
                    error "eco: $where: '$word' is not PIN=NET"
                }
                set mterm [$master findMTerm $pin]
                if {$mterm eq "NULL" || [$mterm getSigType] ni {SIGNAL CLOCK} || [dict exists $pins $pin]} {
                    error "eco: $where: $pin is not a signal pin of [$master getName], or is named twice"
                }
                if {[string match @* $text] && ([$mterm getSigType] ne "CLOCK" || ![regexp {^@leaf:\S+$} $text])} {
                    error "eco: $where: $pin=$text: only a clock pin takes @leaf:PORT"
                }
                dict set pins $pin [dict create net $text direction [$mterm getIoType]]
            }
            dict set cells $label [dict create kind $kind pins $pins where $where near $near]
        }
        pin {
            if {[llength $words] != 3 || ![regexp {^(.+)/([^/]+)$} [lindex $words 1] -> inst_name pin]} {
                error "eco: $where: a pin move is 'pin INST/PIN NET'"
            }
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL" || ![$inst isPlaced] || [string match spare_* $inst_name]} {
                error "eco: $where: no placed cell $inst_name outside the spares"
            }
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL" || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                error "eco: $where: $inst_name/$pin is not a connected signal input"
            }
            lappend pin_moves [dict create iterm $iterm name [lindex $words 1] net [lindex $words 2] where $where]
        }
        move {
            if {[llength $words] != 3 || ![string is double -strict [lindex $words 2]]} {
                error "eco: $where: a move is 'move INST DX'"
            }
            lappend moves [list [lindex $words 1] [lindex $words 2] $where]
        }
        default {
            error "eco: $where: unknown change '[lindex $words 0]'"
        }
    }
}
close $list_file
if {![dict size $cells] && ![llength $pin_moves] && ![llength $moves]} {
    error "eco: $::env(ECO_CHANGES) holds no change"
}

# nets of the list
# Every output drives a new or an undriven net, once, and every input net
# has a driver in the database or in the list.
set nets {}
set drivers {}
dict for {label cell} $cells {
    set where [dict get $cell where]
    dict for {pin connection} [dict get $cell pins] {
        set text [dict get $connection net]
        if {[string match @* $text]} continue
        if {![dict exists $nets $text]} {
            dict set nets $text [eco_net $block $text $where]
        }
        set net [dict get $nets $text]
        set key [expr {$net eq "new" ? $text : [$net getName]}]
        if {[dict get $connection direction] eq "OUTPUT"} {
            if {[dict exists $drivers $key] || ($net ne "new" && [eco_driven $net])} {
                error "eco: $where: $label/$pin would drive $text, which has a driver"
            }
            dict set drivers $key $label
        }
    }
}
foreach pin_move $pin_moves {
    set text [dict get $pin_move net]
    if {![dict exists $nets $text] || ![dict exists $drivers [expr {[dict get $nets $text] eq "new" ? $text : [[dict get $nets $text] getName]}]]} {
        error "eco: [dict get $pin_move where]: $text is not a net that the list drives"
    }
}
dict for {text net} $nets {
    if {$net eq "new" && ![dict exists $drivers $text]} {
        error "eco: net $text is not in the database, and no output of the list drives it"
    }
    if {$net ne "new" && ![dict exists $drivers [$net getName]] && ![eco_driven $net]} {
        error "eco: net $text has no driver"
    }
}

# spares by kind
set spares {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_([a-z]+)\d+$} [$inst getName] -> cluster kind]
            && [dict exists $masters $kind]
            && [[$inst getMaster] getName] eq [dict get $masters $kind]
            && [eco_spare_free $inst $cluster]} {
        dict lappend spares $kind $inst
    }
}

# mapping
# Cells are mapped one at a time, those with near= first, then the one with
# the most placed pins on its nets, each onto the free spare of its kind with the least sum of
# distances to the nearest placed pin of each net it joins. A new net gains
# placed pins as the cells on it are mapped.
set mapped {}
set used {}
while {[dict size $mapped] < [dict size $cells]} {
    set next ""
    set next_groups {}
    dict for {label cell} $cells {
        if {[dict exists $mapped $label] || [dict get $cell near] eq ""} continue
        set next $label
        set next_groups [list [eco_net_points [$block findNet [dict get $cell near]]]]
        break
    }
    dict for {label cell} $cells {
        if {$next ne "" || [dict exists $mapped $label]} continue
        set groups {}
        set joined {}
        dict for {pin connection} [dict get $cell pins] {
            set text [dict get $connection net]
            if {[string match @* $text] || $text in $joined} continue
            lappend joined $text
            set points {}
            if {[dict get $nets $text] ne "new"} {
                set points [eco_net_points [dict get $nets $text]]
            }
            foreach pin_move $pin_moves {
                if {[dict get $pin_move net] eq $text} {
                    lappend points [spare_centre [[dict get $pin_move iterm] getInst]]
                }
            }
            dict for {other inst} $mapped {
                dict for {other_pin other_connection} [dict get $cells $other pins] {
                    if {[dict get $other_connection net] eq $text} {
                        lappend points [spare_centre $inst]
                    }
                }
            }
            if {[llength $points]} {
                lappend groups $points
            }
        }
        if {[llength $groups] > [llength $next_groups]} {
            set next $label
            set next_groups $groups
        }
    }
    if {$next eq ""} {
        set left [lmap label [dict keys $cells] {if {[dict exists $mapped $label]} continue; set label}]
        error "eco: no placed pin to map [join $left {, }] near"
    }
    set kind [dict get $cells $next kind]
    set best ""
    set best_cost inf
    foreach inst [expr {[dict exists $spares $kind] ? [dict get $spares $kind] : {}}] {
        if {[dict exists $used [$inst getName]]} continue
        set cost [eco_cost $inst $next_groups]
        if {$cost < $best_cost} {
            set best $inst
            set best_cost $cost
        }
    }
    if {$best eq ""} {
        error "eco: [dict get $cells $next where]: no free spare $kind left for $next"
    }
    dict set mapped $next $best
    dict set used [$best getName] $next
    puts [format "eco: %s (%s) on %s, %.1f um from its nets" $next $kind [$best getName] [expr {$best_cost / double($dbu)}]]
}

# clock leaves: nets on register clock pins, with the port they come from
set leaves {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL" && ![dict exists $leaves [$net getName]]} {
        dict set leaves [$net getName] [eco_clock_root $net]
    }
}
dict for {label inst} $mapped {
    dict for {pin connection} [dict get $cells $label pins] {
        if {![regexp {^@leaf:(\S+)$} [dict get $connection net] -> port]} continue
        set best ""
        set best_cost inf
        dict for {name root} $leaves {
            if {$root ne $port} continue
            set cost [eco_cost $inst [list [eco_net_points [$block findNet $name]]]]
            if {$cost < $best_cost} {
                set best $name
                set best_cost $cost
            }
        }
        if {$best eq ""} {
            error "eco: [dict get $cells $label where]: no ungated clock leaf comes from port $port"
        }
        dict set cells $label pins $pin net $best
        dict set nets $best [$block findNet $best]
        puts [format "eco: %s/%s on clock leaf %s, %.1f um away" $label $pin $best [expr {$best_cost / double($dbu)}]]
    }
}

# reconnection
# Spares and their tie nets are dont_touch, which blocks every connection
# change, so it is lifted for the edit and set again after it.
global_route -start_incremental

set changed {}
dict for {label inst} $mapped {
    set touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    dict for {pin connection} [dict get $cells $label pins] {
        set text [dict get $connection net]
        set net [dict get $nets $text]
        if {$net eq "new"} {
            set net [odb::dbNet_create $block $text]
            dict set nets $text $net
        }
        set iterm [$inst findITerm $pin]
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            set old_touch [$old isDoNotTouch]
            $old setDoNotTouch 0
            $iterm disconnect
            $old setDoNotTouch $old_touch
            dict set changed [$old getName] $old
        }
        $iterm connect $net
        dict set changed [$net getName] $net
    }
    $inst setDoNotTouch $touch
}

# inputs moved onto nets of the list
foreach pin_move $pin_moves {
    set iterm [dict get $pin_move iterm]
    set inst [$iterm getInst]
    set old [$iterm getNet]
    set net [dict get $nets [dict get $pin_move net]]
    set touch [$inst isDoNotTouch]
    set old_touch [$old isDoNotTouch]
    $inst setDoNotTouch 0
    $old setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $old setDoNotTouch $old_touch
    $inst setDoNotTouch $touch
    dict set changed [$old getName] $old
    dict set changed [$net getName] $net
    puts "eco: [dict get $pin_move name] moved from [$old getName] to [$net getName]"
}

# moves
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach move $moves {
    lassign $move name dx where
    set shift [expr {round($dx * $dbu)}]
    if {$shift % $site_width} {
        error "eco: $where: $dx um is not a whole number of sites"
    }
    if {$name eq "@free"} {
        set candidates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
            [lmap inst [$block getInsts] {
                if {[[$inst getMaster] getType] ne "CORE" || [string match spare_* [$inst getName]]
                    || [$inst getPlacementStatus] ne "PLACED"} continue
                set inst
            }]]
    } else {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![$inst isPlaced]} {
            error "eco: $where: no placed cell $name"
        }
        set candidates [list $inst]
    }
    set inst ""
    foreach candidate $candidates {
        lassign [$candidate getLocation] x y
        set width [[$candidate getMaster] getWidth]
        set height [[$candidate getMaster] getHeight]
        set blocker ""
        foreach other [$block getInsts] {
            if {$other eq $candidate || [[$other getMaster] getType] eq "CORE_SPACER"} continue
            set box [$other getBBox]
            if {[$box xMin] < $x + $shift + $width && [$box xMax] > $x + $shift
                    && [$box yMin] < $y + $height && [$box yMax] > $y} {
                set blocker $other
                break
            }
        }
        if {$blocker eq ""} {
            set inst $candidate
            break
        }
    }
    if {$inst eq ""} {
        error "eco: $where: $name would overlap [$blocker getName]"
    }
    set name [$inst getName]
    $inst setLocation [expr {$x + $shift}] $y
    set box [$inst getBBox]
    foreach other [$block getInsts] {
        if {[[$other getMaster] getType] ne "CORE_SPACER"} continue
        set filler [$other getBBox]
        if {[$filler xMin] < [$box xMax] && [$filler xMax] > [$box xMin]
                && [$filler yMin] < [$box yMax] && [$filler yMax] > [$box yMin]} {
            odb::dbInst_destroy $other
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set changed [$net getName] $net
        }
    }
    puts "eco: $name moved by $dx um"
}

# routing of the changed nets alone
dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [dict size $changed] nets to route: [join [dict keys $changed] {, }]"

global_route -end_incremental -congestion_report_file $out/congestion.rpt

detailed_route -output_drc $out/drc.rpt -verbose 1

# result
set open {}
dict for {name net} $changed {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        lappend open $name
    }
}
if {[llength $open]} {
    error "eco: nets left unrouted: [join $open {, }]"
}
set violations 0
if {[file exists $out/drc.rpt]} {
    set report [open $out/drc.rpt]
    set violations [regexp -all {violation type} [read $report]]
    close $report
}
if {$violations} {
    error "eco: the router left $violations violations, see $out/drc.rpt"
}

write_db $out/eco.odb
write_def $out/eco.def

# the spares that the change uses, for the floorplan checks and the hand-off
set record [open $out/spares_used.txt w]
puts $record "# spare, kind, cell of [file tail $::env(ECO_CHANGES)]"
foreach label [lsort [dict keys $mapped]] {
    puts $record "[[dict get $mapped $label] getName] [dict get $cells $label kind] $label"
}
close $record
puts "eco: [dict size $mapped] spares used, [llength $pin_moves] pins moved, [llength $moves] cells moved, [dict size $changed] nets rerouted"
