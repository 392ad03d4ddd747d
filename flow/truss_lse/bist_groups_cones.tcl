# Logic cones of the BIST groups ECO, read from the resynthesized netlist of the patched RTL
#
# Writes the cells and connections that the ECO copies into the 1.0 database: the fan-in cone
# of every BIST controller register whose next state changes or that is new, and of every
# macro BIST pin that now takes a per-group register. The cones end at registers, macro
# outputs and ports, which the ECO finds in the database by name.

source $::env(DESIGN_DIR)/setup.tcl
set out $::env(ECO_OUT)
file mkdir $out

read_lef $tech_lef
read_lef $std_lef
foreach lef $sram_lefs {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_verilog $::env(ECO_NETLIST)
link_design $design_top
set block [ord::get_db_block]

# Registers whose cones are replaced
# The March position, the group and its tag, the per-group access registers and the sticky
# fail flag. The capture, compare and pipeline registers keep their 1.0 cones.
set changed_registers {
    u_mbist.state* u_mbist.pass u_mbist.element* u_mbist.address* u_mbist.second_op
    u_mbist.drain_count* u_mbist.group* u_mbist.access_group* u_mbist.read_group_*
    u_mbist.mismatch_group* u_mbist.mbist_fail
}
set bist_pins {A_BIST_MEN A_BIST_WEN A_BIST_REN A_BIST_ADDR* A_BIST_DIN*
    B_BIST_MEN B_BIST_WEN B_BIST_REN B_BIST_ADDR* B_BIST_DIN*}

proc register_name {inst_name} {
    regsub {\$_[A-Z0-9_]+_$} [string map {\\ {}} $inst_name] {} base
    return $base
}

proc is_register {inst} {
    string match sg13g2_*df* [[$inst getMaster] getName]
}

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Cone walk
# A net is a leaf when a register, a macro or a port drives it; otherwise its driver joins the
# cone and the walk goes on through the driver's inputs.
set cone_cells [dict create]
set leaves [dict create]
proc walk_net {net} {
    global cone_cells leaves
    set name [$net getName]
    if {[dict exists $leaves $name]} return
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            dict set leaves $name [list macro [$inst getName] [[$iterm getMTerm] getName]]
            return
        }
        if {[is_register $inst]} {
            dict set leaves $name [list register [register_name [$inst getName]] Q]
            return
        }
        if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
            error "cones: clock gate [$inst getName] inside a data cone at $name"
        }
        dict set leaves $name [list cell]
        if {[dict exists $cone_cells [$inst getName]]} return
        set pins {}
        foreach pin [$inst getITerms] {
            if {[$pin getNet] eq "NULL" || [$pin isSpecial]} continue
            lappend pins [[$pin getMTerm] getName] [[$pin getNet] getName]
        }
        dict set cone_cells [$inst getName] [list [[$inst getMaster] getName] $pins]
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                walk_net [$pin getNet]
            }
        }
        return
    }
    set ports [$net getBTerms]
    if {[llength $ports] == 1} {
        dict set leaves $name [list port [[lindex $ports 0] getName] {}]
        return
    }
    error "cones: net $name has no driver"
}

# Endpoints
set endpoints {}
set registers {}
set reset_nets {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match u_mbist.* $name] || ![is_register $inst]} continue
    set base [register_name $name]
    lappend registers [list $base $name [[$inst getMaster] getName] [[[$inst findITerm Q] getNet] getName]]
    if {![matches_any $base $changed_registers]} continue
    set data [[$inst findITerm D] getNet]
    lappend endpoints [list register $base D [$data getName]]
    walk_net $data
    set clock [[[$inst findITerm CLK] getNet] getName]
    if {$clock ne "clk_core"} {
        error "cones: $name is clocked by $clock, not by the free-running clk_core"
    }
    lappend reset_nets [[[$inst findITerm RESET_B] getNet] getName]
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![matches_any $pin $bist_pins] || [$iterm getNet] eq "NULL"} continue
        lappend endpoints [list macro [$inst getName] $pin [[$iterm getNet] getName]]
        walk_net [$iterm getNet]
    }
}
if {[llength [lsort -unique $reset_nets]] != 1} {
    error "cones: the changed registers have [llength [lsort -unique $reset_nets]] reset nets"
}

# Patch file
set file [open $out/cones.tcl w]
puts $file "# Written by flow/truss_lse/bist_groups_cones.tcl from $::env(ECO_NETLIST)"
puts $file "set eco_registers [list $registers]"
puts $file "set eco_endpoints [list $endpoints]"
puts $file "set eco_leaves [list $leaves]"
puts $file "set eco_cells [list $cone_cells]"
close $file
puts "cones: [llength $endpoints] endpoints, [dict size $cone_cells] cells, [dict size $leaves] nets"
