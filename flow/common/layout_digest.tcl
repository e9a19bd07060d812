# Digest of a layout's placement and geometry, without time stamps

read_db $::env(ODB_FILE)
set block [ord::get_db_block]

if {[info exists ::env(DIGEST_DAMAGE)] && $::env(DIGEST_DAMAGE) ne ""} {
    source $::env(DIGEST_DAMAGE)
}

proc box_text {box} {
    return "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Block vias are made by the flow, so a section that places one also holds
# its definition, once.
proc via_definition {via} {
    set lines {}
    foreach box [$via getBoxes] {
        lappend lines "viadef [$via getName] [[$box getTechLayer] getName] [box_text $box]"
    }
    return $lines
}

# Cells
# Objects go by their names, never by database ids, because the ids follow
# the order in which the flow made them.
set cells {}
foreach inst [$block getInsts] {
    set location [$inst getLocation]
    lappend cells "[$inst getName] [[$inst getMaster] getName] [lindex $location 0] [lindex $location 1] [$inst getOrient] [$inst getPlacementStatus]"
}

# Pins
set pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    lappend pins "$name port [$bterm getIoType] [$bterm getSigType]"
    foreach bpin [$bterm getBPins] {
        set status [$bpin getPlacementStatus]
        foreach box [$bpin getBoxes] {
            set via [$box getTechVia]
            if {$via ne "NULL"} {
                lappend pins "$name via [$via getName] [box_text $box] $status"
            } else {
                lappend pins "$name shape [[$box getTechLayer] getName] [box_text $box] $status"
            }
        }
    }
}

# Outline
set outline [list "die [box_text [$block getDieArea]]" "core [box_text [$block getCoreArea]]"]
foreach row [$block getRows] {
    set origin [$row getOrigin]
    lappend outline "row [$row getName] [[$row getSite] getName] [lindex $origin 0] [lindex $origin 1] [$row getOrient] [$row getDirection] [$row getSiteCount] [$row getSpacing]"
}

# Signal routing
# A net is listed with its type and terminals even when it has no wire, so
# that a net that lost its routing or a pin shows.
set wires {}
set power {}
set wire_vias {}
set power_vias {}
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
    set name [$net getName]
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    if {!$supply} {
        lappend wires "$name net [$net getSigType]"
        foreach iterm [$net getITerms] {
            lappend wires "$name term [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        foreach bterm [$net getBTerms] {
            lappend wires "$name term [$bterm getName]"
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $walker begin $wire
    while {[$walker next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
                if {$supply} {
                    dict set power_vias [$via getName] $via
                } else {
                    dict set wire_vias [$via getName] $via
                }
            }
            set line "$name via [$via getName] [box_text $shape]"
        } elseif {[$walker isPatch]} {
            set line "$name patch [[$shape getTechLayer] getName] [box_text $shape]"
        } else {
            set line "$name wire [[$shape getTechLayer] getName] [box_text $shape]"
        }
        if {$supply} {
            lappend power $line
        } else {
            lappend wires $line
        }
    }
}
dict for {name via} $wire_vias {
    lappend wires {*}[via_definition $via]
}

# Special wires and their vias
foreach net [$block getNets] {
    set name [$net getName]
    foreach swire [$net getSWires] {
        set kind [$swire getWireType]
        foreach sbox [$swire getWires] {
            set shape_type [$sbox getWireShapeType]
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} {
                    set via [$sbox getBlockVia]
                    dict set power_vias [$via getName] $via
                }
                lappend power "$name $kind via [$via getName] [box_text $sbox] $shape_type"
            } else {
                lappend power "$name $kind shape [[$sbox getTechLayer] getName] [box_text $sbox] $shape_type"
            }
        }
    }
}
dict for {name via} $power_vias {
    lappend power {*}[via_definition $via]
}

# Blockages and obstructions
set blockages {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set owner [$obstruction getInstance]
    set owner [expr {$owner eq "NULL" ? "-" : [$owner getName]}]
    set spacing [expr {[$obstruction hasMinSpacing] ? [$obstruction getMinSpacing] : "-"}]
    set width [expr {[$obstruction hasEffectiveWidth] ? [$obstruction getEffectiveWidth] : "-"}]
    lappend blockages "obstruction [[$box getTechLayer] getName] [box_text $box] $owner slot=[$obstruction isSlotObstruction] fill=[$obstruction isFillObstruction] except_pg=[$obstruction isExceptPGNetsObstruction] pushed=[$obstruction isPushedDown] spacing=$spacing width=$width"
}
foreach blockage [$block getBlockages] {
    set owner [$blockage getInstance]
    set owner [expr {$owner eq "NULL" ? "-" : [$owner getName]}]
    lappend blockages "placement [box_text [$blockage getBBox]] $owner soft=[$blockage isSoft] pushed=[$blockage isPushedDown] density=[$blockage getMaxDensity]"
}

# Sorted text and hash of each section
# Each text goes to NAME.SECTION.txt beside DIGEST_FILE, which gets one line
# a section: name, SHA-256 of the text and line count.
set digest_file $::env(DIGEST_FILE)
set stem [file rootname $digest_file]
set summary {}
foreach section {cells pins outline wires power blockages} {
    set lines [lsort [set $section]]
    set text_file $stem.$section.txt
    set channel [open $text_file w]
    fconfigure $channel -translation lf -encoding utf-8
    if {[llength $lines]} {
        puts $channel [join $lines \n]
    }
    close $channel
    set hash [lindex [exec sha256sum $text_file] 0]
    lappend summary "$section $hash [llength $lines]"
    puts "digest: $section $hash [llength $lines]"
}
set channel [open $digest_file w]
fconfigure $channel -translation lf
puts $channel [join $summary \n]
close $channel
