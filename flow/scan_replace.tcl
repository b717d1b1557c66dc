# Flops are swapped for their scan twins here, before the power grid, because the stock swap
# command fails once the grid is built. Scan data inputs stay open until the chains are stitched.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master_name]} {
        continue
    }
    set name [$inst getName]
    set origin [$inst getOrigin]
    set orient [$inst getOrient]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set parent [$inst getModule]
    odb::dbInst_destroy $inst
    set twin [$db findMaster [dict get $scan_twins $master_name]]
    set inst [odb::dbInst_create $block $twin $name]
    $inst setOrient $orient
    $inst setOrigin {*}$origin
    if {$parent ne "NULL"} {
        $parent addInst $inst
    }
    dict for {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $scan_enable
    incr swapped
}
puts "scan swap: $swapped flops"
