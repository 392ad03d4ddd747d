# Release 1.3 spare cells on the routed 1.2 database: plan, placement and connections
#
# The clusters are packed into free sites with every 1.2 cell in place, their inputs are tied
# low and their flops join clock leaves. Only the tie nets and the leaves that gain a spare
# flop lose their wiring here. The incremental route then routes them in this session, or the
# held-wiring route in a session of its own (flow/lib/held_route.tcl).

source $::env(DESIGN_DIR)/setup.tcl
set out $::env(ECO_OUT)
set reports $out/reports
file mkdir $reports
set_thread_count $::env(THREADS)

define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $design_sdc
set_propagated_clock [all_clocks]
source flow/lib/corner_rc.tcl
source flow/lib/critical_nets.tcl
set_dont_use $dont_use_cells
source $::env(FLOW_HOOKS)

# The incremental route, when it stands in for the held-wiring route, must see every change
# made from here on.
set route_mode $::env(SPARE_ROUTE)
if {$route_mode eq "incremental"} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
    global_route -start_incremental
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

proc inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Start state
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [$inst getLocation]
}

# Logic cells
# Buffers, delay cells, ties, antenna cells and fill are left out, as they carry no function
# that a fix would reuse.
set not_logic {sg13g2_buf_* sg13g2_dlygate* sg13g2_tielo sg13g2_tiehi sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp}
set cells_file [open $out/logic_cells.tsv w]
puts $cells_file "name\tx\ty"
set logic_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set master_name [$master getName]
    set skip 0
    foreach pattern $not_logic {
        if {[string match $pattern $master_name]} {
            set skip 1
            break
        }
    }
    if {$skip} continue
    lassign [inst_center $inst] x y
    puts $cells_file [format "%s\t%d\t%d" [string map {" " _} [$inst getName]] $x $y]
    incr logic_count
}
close $cells_file
puts "spares: $logic_count logic cells"

# Bank pin channels
# In each bank group the rows of banks leave three gaps. The one under a soft blockage is the
# through bus's; the other two are pin channels.
set groups {west {} east {}}
set die [$block getDieArea]
set die_middle [expr {([$die xMin] + [$die xMax]) / 2}]
foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_1P_512x32* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set side [expr {[$box xMin] < $die_middle ? "west" : "east"}]
    dict lappend groups $side [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set soft_boxes {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend soft_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set channels_file [open $out/channels.tsv w]
puts $channels_file "name\tx_low\ty_low\tx_high\ty_high"
dict for {side boxes} $groups {
    if {[llength $boxes] != 8} {
        error "spares: $side bank group has [llength $boxes] banks, 8 expected"
    }
    set x_low [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
    set x_high [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
    set bottoms [lsort -integer -unique -decreasing [lmap box $boxes {lindex $box 1}]]
    set tops [lsort -integer -unique -decreasing [lmap box $boxes {lindex $box 3}]]
    set names {}
    for {set index 0} {$index < [llength $bottoms] - 1} {incr index} {
        set gap_high [lindex $bottoms $index]
        set gap_low [lindex $tops [expr {$index + 1}]]
        set bus 0
        foreach soft $soft_boxes {
            lassign $soft soft_x_low soft_y_low soft_x_high soft_y_high
            if {$soft_y_low >= $gap_low && $soft_y_high <= $gap_high && $soft_x_low < $x_high && $soft_x_high > $x_low} {
                set bus 1
            }
        }
        if {$bus} continue
        set name ${side}_[expr {[llength $names] ? "lower" : "upper"}]
        lappend names $name
        puts $channels_file [format "%s\t%d\t%d\t%d\t%d" $name $x_low $gap_low $x_high $gap_high]
    }
    if {[llength $names] != 2} {
        error "spares: $side bank group has [llength $names] pin channels, 2 expected"
    }
}
close $channels_file

# Free sites
# Fill comes out, and every other cell and hard blockage holds its sites. The bus channel's
# soft blockage only steered the first placement, and the bus registers placed in it need
# spares too.
remove_fillers
set rows_file [open $out/rows.tsv w]
puts $rows_file "name\ty\torient\tx_low\tx_high"
foreach row [$block getRows] {
    set box [$row getBBox]
    puts $rows_file [join [list [$row getName] [$box yMin] [$row getOrient] [$box xMin] [$box xMax]] \t]
}
close $rows_file
set blocked_file [open $out/blocked.tsv w]
puts $blocked_file "x_low\ty_low\tx_high\ty_high"
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    puts $blocked_file [join [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
}
# Metal1 wires and Via1 cuts of routed nets cover sites too, since a spare placed under them
# would have its pins shorted or unreachable with the wiring held.
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
set metal1_shapes 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "Metal1"} continue
        } elseif {[[$shape getTechLayer] getName] ne "Metal1"} {
            continue
        }
        puts $blocked_file [join [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] \t]
        incr metal1_shapes
    }
}
puts "spares: $metal1_shapes Metal1 wires and Via1 cuts of routed nets hold sites"
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    puts $blocked_file [join [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
}
close $blocked_file

# Cluster
set cluster_cells {
    inv sg13g2_inv_2 2
    nand2 sg13g2_nand2_2 2
    nor2 sg13g2_nor2_2 2
    a21oi sg13g2_a21oi_2 1
    o21ai sg13g2_o21ai_1 1
    mux2 sg13g2_mux2_2 1
    xor2 sg13g2_xor2_1 1
    buf sg13g2_buf_4 1
    sdfrbpq sg13g2_sdfrbpq_1 2
    tielo sg13g2_tielo 4
}
set tie_fanout 8
set cluster_file [open $out/cluster.tsv w]
puts $cluster_file "short\tmaster\tcount\twidth"
foreach {short master_name count} $cluster_cells {
    puts $cluster_file [join [list $short $master_name $count [[$db findMaster $master_name] getWidth]] \t]
}
close $cluster_file

# Clock leaves
# Each spare flop joins a leaf of the clk_core tree that drives only registers, ends with eight
# sinks at most (the Liberty's fanout limit) and lies within 60 um, since the leaves are mostly
# buf_2 and a longer branch broke sign-off's 150 ps clock slew limit. The plan puts each spare
# flop only where such a leaf lies near. A buf_2 leaf takes one spare and a larger one two,
# because two spares and their branch nearly doubled a buf_2 leaf's load and delayed its
# clock by 34 ps. A leaf whose registers launch a path with less than 0.35 ns of setup slack,
# or capture one with less than 0.15 ns of hold slack, is passed over, so that such a delay
# leaves the block's worst slacks (+0.175 ns setup, +0.050 ns hold) as they are. A leaf behind
# a clock gate serves too, since the free-running leaves are too few in places and a later fix
# can move the clock pin by metal; the leaf table says which spares are gated. Leaves of
# clk_pix are never taken.
foreach corner {slow fast} {
    read_spef -corner $corner [file dirname $::env(ECO_START)]/parasitics/$corner.spef
}
set gated_of [dict create]
proc behind_gate {net} {
    global gated_of clock_gate_cell
    set name [$net getName]
    if {[dict exists $gated_of $name]} {
        return [dict get $gated_of $name]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
        set result [expr {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getName] eq "clk_core" ? 0 : 1}]
    } elseif {[[[$driver getInst] getMaster] getName] eq $clock_gate_cell} {
        set result 1
    } else {
        set input [[$driver getInst] findITerm A]
        set result [expr {$input eq "NULL" || [$input getNet] eq "NULL" ? 1 : [behind_gate [$input getNet]]}]
    }
    dict set gated_of $name $result
    return $result
}
proc leaf_has_room {leaf setup hold} {
    set net [[$leaf findITerm X] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set sink [$iterm getInst]
        if {[[$sink getMaster] isBlock] || [[$iterm getMTerm] getName] ne "CLK" || ![regexp {^sg13g2_s?df} [[$sink getMaster] getName]]} {
            return 0
        }
        foreach pin [$sink getITerms] {
            set name [[$pin getMTerm] getName]
            if {$name ni {Q D}} continue
            set sta_pin [get_pins -quiet "[$sink getName]/$name"]
            if {$sta_pin eq ""} continue
            if {$name eq "Q" && [get_property $sta_pin slack_max] < $setup} {
                return 0
            }
            if {$name eq "D" && [get_property $sta_pin slack_min] < $hold} {
                return 0
            }
        }
    }
    return 1
}
# The port at the root of a clock net, through buffers, inverters and clock gates
set root_of [dict create]
proc clock_root {net} {
    global root_of
    set name [$net getName]
    if {[dict exists $root_of $name]} {
        return [dict get $root_of $name]
    }
    set driver [driver_of $net]
    set result ""
    if {$driver eq "NULL"} {
        if {[llength [$net getBTerms]]} {
            set result [[lindex [$net getBTerms] 0] getName]
        }
    } else {
        foreach pin {A CLK} {
            set input [[$driver getInst] findITerm $pin]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                set result [clock_root [$input getNet]]
                break
            }
        }
    }
    dict set root_of $name $result
    return $result
}
set leaves_file [open $out/leaves.tsv w]
puts $leaves_file "name\tx\ty\troom"
set candidates 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]] || [clock_root [[$inst findITerm X] getNet]] ne "clk_core"} continue
    set sinks [expr {[llength [[[$inst findITerm X] getNet] getITerms]] - 1}]
    if {$sinks > 7 || ![leaf_has_room $inst 0.35 0.15]} continue
    set room [expr {min([string match *_buf_2 [[$inst getMaster] getName]] ? 1 : 2, 8 - $sinks)}]
    lassign [inst_center $inst] x y
    puts $leaves_file [join [list [$inst getName] $x $y $room] \t]
    incr candidates
}
close $leaves_file
puts "spares: $candidates clk_core leaves with room for spare flops"
# Plan and places
puts [exec python3 scripts/spare_plan.py $out/logic_cells.tsv $out/channels.tsv $out/rows.tsv $out/blocked.tsv \
    $out/cluster.tsv $out/leaves.tsv --die [$die dx] [$die dy] --dbu $dbu --out $out/plan.tsv]
set plan [open $out/plan.tsv]
gets $plan
set clusters [dict create]
set planned_leaf [dict create]
set tie_group [dict create]
while {[gets $plan line] >= 0} {
    lassign [split $line \t] cluster kind place cell master_name x y orient leaf group
    set inst [odb::dbInst_create $block [$db findMaster $master_name] spare_${cluster}_$cell]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {$leaf ne "-"} {
        dict set planned_leaf [$inst getName] $leaf
    }
    dict set tie_group [$inst getName] $group
    if {![dict exists $clusters $cluster]} {
        dict set clusters $cluster [list $cluster $kind $place {}]
    }
    set entry [dict get $clusters $cluster]
    lset entry 3 [concat [lindex $entry 3] [list $inst]]
    dict set clusters $cluster $entry
}
close $plan
set clusters [dict values $clusters]

# The plan packs the spares into free sites, so the legalizer, with every 1.2 cell locked, must
# leave them where they are.
set start_status [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        dict set start_status [$inst getName] [$inst getPlacementStatus]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
            $inst setPlacementStatus LOCKED
        }
    }
}
set planned [dict create]
foreach cluster $clusters {
    foreach inst [lindex $cluster 3] {
        dict set planned [$inst getName] [$inst getLocation]
    }
}
detailed_placement
dict for {name status} $start_status {
    [$block findInst $name] setPlacementStatus $status
}
dict for {name location} $planned {
    if {[[$block findInst $name] getLocation] ne $location} {
        error "spares: the legalizer moved $name from its planned site"
    }
}

# Ties
# Eight pins at most to a tie cell, as the Liberty's fanout limit allows. The plan gives a flop
# that lies far from its cluster's other cells ties of its own beside it (group 1 and on); the
# cluster's own ties (group 0) serve the rest.
set tie_nets {}
foreach cluster $clusters {
    lassign $cluster number kind place members
    set ties [dict create]
    set pins [dict create]
    foreach inst $members {
        set group [dict get $tie_group [$inst getName]]
        set master_name [[$inst getMaster] getName]
        if {$master_name eq "sg13g2_tielo"} {
            dict lappend ties $group $inst
            continue
        }
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
            if {[$mterm getName] eq "CLK"} continue
            lassign [inst_center $inst] pin_x pin_y
            dict lappend pins $group [list $pin_x $iterm]
        }
    }
    set tie_count 0
    foreach group [lsort -integer [dict keys $pins]] {
        if {![dict exists $ties $group]} {
            error "spares: cluster $number has no tie cells for its group $group"
        }
        set group_pins [lsort -integer -index 0 [dict get $pins $group]]
        set group_ties [lsort -command {apply {{a b} {expr {[lindex [inst_center $a] 0] - [lindex [inst_center $b] 0]}}}} \
            [dict get $ties $group]]
        if {[llength $group_pins] > $tie_fanout * [llength $group_ties]} {
            error "spares: cluster $number group $group has [llength $group_pins] inputs for [llength $group_ties] tie cells"
        }
        set nets {}
        foreach tie $group_ties {
            incr tie_count
            set net [odb::dbNet_create $block spare_${number}_tie_$tie_count]
            [$tie findITerm L_LO] connect $net
            lappend nets $net
            lappend tie_nets $net
        }

        # Pins go round the ties, so no cell has two inputs on one tie net; the router closed
        # rings of Metal1 through such cells.
        set count 0
        foreach entry $group_pins {
            [lindex $entry 1] connect [lindex $nets [expr {$count % [llength $nets]}]]
            incr count
        }
    }
    if {$tie_count != [dict size [dict filter $tie_group script {name group} {string match spare_${number}_tielo_* $name}]]} {
        error "spares: cluster $number has tie cells that serve no pins"
    }
}

# Clock pins of the spare flops, on the leaves that the plan chose
set leaf_of_flop [dict create]
dict for {name leaf_name} $planned_leaf {
    set flop [$block findInst $name]
    set leaf [$block findInst $leaf_name]
    [$flop findITerm CLK] connect [[$leaf findITerm X] getNet]
    lassign [inst_center $flop] flop_x flop_y
    lassign [inst_center $leaf] x y
    dict set leaf_of_flop $name [list $leaf_name [expr {abs($x - $flop_x) + abs($y - $flop_y)}] \
        [expr {[behind_gate [[$leaf findITerm X] getNet]] ? "gated" : "free"}]]
}
set leaf_nets [lsort -unique [lmap {flop entry} $leaf_of_flop {[[[$block findInst [lindex $entry 0]] findITerm X] getNet] getName}]]
puts "spares: [dict size $leaf_of_flop] spare flops on [llength $leaf_nets] clock leaves"

# dont_touch
# A later ECO clears dont_touch on the spares that it uses. Flops stay free, since the clock
# connection above and the tree's own commands need them so.
foreach cluster $clusters {
    foreach inst [lindex $cluster 3] {
        if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} {
            $inst setDoNotTouch 1
        }
    }
}

filler_placement $fillers
global_connect

# Nets to route, whose old wires go
set route_nets [concat [lmap net $tie_nets {$net getName}] $leaf_nets]
foreach name $route_nets {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set nets_file [open $out/route_nets.txt w]
puts $nets_file [join $route_nets \n]
close $nets_file

# Spare list and leaf table
set list_file [open $out/spares.tsv w]
puts $list_file "cluster\tkind\tplace\tinstance\tcell\tx_um\ty_um"
foreach cluster $clusters {
    lassign $cluster number kind place members
    foreach inst $members {
        lassign [$inst getLocation] x y
        puts $list_file [format "%s\t%s\t%s\t%s\t%s\t%.2f\t%.2f" $number $kind $place [$inst getName] \
            [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
}
close $list_file
set leaf_file [open $out/spare_leaves.tsv w]
puts $leaf_file "flop\tleaf\tdistance_um\tclock"
dict for {flop entry} $leaf_of_flop {
    puts $leaf_file [format "%s\t%s\t%.1f\t%s" $flop [lindex $entry 0] [expr {double([lindex $entry 1]) / $dbu}] [lindex $entry 2]]
}
close $leaf_file

# Moves of 1.2 cells, which must be none
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && [$inst getLocation] ne [dict get $start_cells $name] && ![string match FILLER_* $name]} {
        incr moved
        puts "spares: 1.2 cell $name moved"
    }
}
if {$moved} {
    error "spares: $moved cells of the 1.2 layout moved"
}

write_db $out/9_placed.odb
write_def $out/9_placed.def

# Incremental route of the tie and leaf nets, which may move their neighbours' wires
if {$route_mode eq "incremental"} {
    global_route -end_incremental
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 0

    # Tie wires beside critical nets
    # A tie net on the next track to a net of a critical path adds its coupling to that net's
    # load: up to 45 ps at a bank address pin, and 66 ps of shift recovery along the reset tree.
    # Tie nets that couple 0.25 fF or more to the nets of paths under 0.6 ns of setup slack, or
    # 1.0 ns of recovery slack (the reset tree, which has 0.5 ns less in shift), take a rule of
    # twice the spacing, which keeps the next tracks free, and the next session routes them
    # again with every other net's wiring held (flow/lib/held_route.tcl). With the rule on every
    # tie net the router moved so many neighbours that the worst slack fell by 0.11 ns, and
    # rerouting the few with the incremental router moved the very nets that they were to spare.
    read_corner_parasitics $::env(PLATFORM_DIR)/rcx_patterns.rules $out/tie_parasitics
    lassign [write_critical_nets $out/critical_nets.txt 0.6 1.0] endpoints critical
    puts "spares: $critical nets on the worst paths of $endpoints endpoints under 0.6 ns of setup or 1.0 ns of recovery slack"
    puts [exec python3 scripts/tie_aggressors.py $out/tie_parasitics/slow.spef $out/critical_nets.txt \
        --min-ff 0.25 --out $out/tie_aggressors.tsv]
    set file [open $out/tie_aggressors.tsv]
    set aggressors [lmap line [split [string trim [read $file]] \n] {lindex [split $line \t] 0}]
    close $file
    create_ndr -name spare_tie_spacing -spacing *2
    foreach name $aggressors {
        assign_ndr -ndr spare_tie_spacing -net $name
    }
    set file [open $out/tie_reroute.txt w]
    puts $file [join $aggressors \n]
    close $file
    file delete -force $out/tie_parasitics
    write_def $out/9_routed.def
}
