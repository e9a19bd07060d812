# tiles and top SRAMs

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc instances_of {block master} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [$inst getName]
        }
    }
    return [lsort $found]
}

# tile array
# The tiles stand round the centre of the die with 12 um channels between them.
# The east tiles are mirrored about the vertical axis and the north tiles about
# the horizontal one, so one tile layout puts every spoke, status and clock pin
# at the crossing and the broadcast and drain pins on the horizontal channel.
set centre_x [microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set centre_y [microns [expr {([$die yMin] + [$die yMax]) / 2}]]
set half_channel 6.0

set tile [[ord::get_db] findMaster dsg_tile]
set tile_width [microns [$tile getWidth]]
set tile_height [microns [$tile getHeight]]
set x [expr {$centre_x - $half_channel - $tile_width}]
set y [expr {$centre_y - $half_channel - $tile_height}]
place_macro -macro_name u_tile0 -location [list $x $y] -orientation R0

# Each tile is moved onto the tracks of its own pins, which depend on its
# orientation. The others are therefore placed from where the first one
# landed, one track short of the full channel, so that no channel grows past
# 12 um when they are moved in turn.
set first [[$block findInst u_tile0] getBBox]
set west [microns [$first xMin]]
set south [microns [$first yMin]]
set east [expr {[microns [$first xMax]] + 2 * $half_channel - 0.048}]
set north [expr {[microns [$first yMax]] + 2 * $half_channel - 0.048}]

foreach {name x y orient} [list \
    u_tile1 $east $south MY \
    u_tile2 $east $north R180 \
    u_tile3 $west $north MX] {
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
}

# descriptor queue
# It stands at mid-height against the west edge, mirrored so that its pins,
# which the kit puts on the macro's west side, face the tiles.
set queue [lindex [instances_of $block fakeram7_64x256] 0]
set queue_height [microns [[[$block findInst $queue] getMaster] getHeight]]
place_macro -macro_name $queue \
    -location [list [microns [$core xMin]] [expr {$centre_y - $queue_height / 2}]] \
    -orientation MY

# map buffer
# The two SRAMs are stacked against the east edge with their pins facing west.
# The lower one is mirrored about the horizontal axis so that both read ports
# face the gap between them, where the map pins are. The upper one ends 2 um
# below the PLL keep-out.
set keepout_south [$die yMax]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
        set keepout_south [$box yMin]
    }
}

lassign [instances_of $block fakeram_256x128] lower upper
set map_master [[$block findInst $lower] getMaster]
set map_x [microns [expr {[$core xMax] - [$map_master getWidth]}]]
set map_height [microns [$map_master getHeight]]
place_macro -macro_name $lower -location [list $map_x [microns [$core yMin]]] -orientation MX
place_macro -macro_name $upper \
    -location [list $map_x [expr {[microns $keepout_south] - 2.0 - $map_height}]] \
    -orientation R0

# The flow's macro placer comes next and moves every macro that is not fixed.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# channel arms
# Soft blockages keep the global placer off the horizontal channel beyond the
# spokes, which carries the broadcast and the drains. The crossbar's queues
# then go up and down the vertical channel, where most of their wires run
# along the tracks, and not along the horizontal one, whose tracks were
# short by several thousand at global routing.
set spokes {}
foreach name {u_tile0 u_tile1 u_tile2 u_tile3} {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[regexp {^(contrib_|bank_|tile_done)} [[$iterm getMTerm] getName]]} {
            lappend spokes [microns [lindex [$iterm getAvgXY] 1]]
        }
    }
}
set margin 4.0
set southwest [[$block findInst u_tile0] getBBox]
set southeast [[$block findInst u_tile1] getBBox]
set northwest [[$block findInst u_tile3] getBBox]
set channel_south [$southwest yMax]
set channel_north [$northwest yMin]
set west_arm_end [ord::microns_to_dbu [expr {[tcl::mathfunc::min {*}$spokes] - $margin}]]
set east_arm_start [ord::microns_to_dbu [expr {[tcl::mathfunc::max {*}$spokes] + $margin}]]
foreach {x0 x1} [list [$southwest xMin] $west_arm_end $east_arm_start [$southeast xMax]] {
    set arm [odb::dbBlockage_create $block $x0 $channel_south $x1 $channel_north]
    $arm setSoft
}
