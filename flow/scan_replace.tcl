# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set scan_en_port [$block findBTerm scan_en]
set scan_en_net [$scan_en_port getNet]
if {$scan_en_net eq "NULL"} {
    set scan_en_net [odb::dbNet_create $block scan_en]
    $scan_en_port connect $scan_en_net
}

# Collect the flops
# Each DFFHQN flop has an SDFH twin of the same size and threshold, with the same D, CLK and QN.
set flops {}
set others {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
        lappend flops [list $inst "SDFHx${size}_ASAP7_75t_${vt}"]
    } elseif {[regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]} {
        lappend others [$inst getName]
    }
}
if {[llength $others]} {
    error "scan_replace: [llength $others] registers have no scan twin, such as [lindex $others 0]"
}
puts "scan_replace: swapping [llength $flops] flops for scan flops"

# Swap each flop
foreach entry $flops {
    lassign $entry flop twin_name
    set name [$flop getName]
    set twin [$db findMaster $twin_name]
    set scan [odb::dbInst_create $block $twin "${name}.scan_swap"]
    $scan setOrient [$flop getOrient]
    foreach pin {D CLK QN} {
        set net [[$flop findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_en_net
    odb::dbInst_destroy $flop
    $scan rename $name
}

# Put every clock gate's test enable on scan_en
# Synthesis ties the test enable of the gates that it infers low, which would stop their registers in shift mode.
set gates 0
set moved 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    incr gates
    set test_enable [$inst findITerm SE]
    if {[$test_enable getNet] ne $scan_en_net} {
        $test_enable disconnect
        $test_enable connect $scan_en_net
        incr moved
    }
}
puts "scan_replace: $gates clock gates, $moved test enables moved to [$scan_en_net getName]"

# Count the scan flops
set scan_count 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_count
    }
}
puts "scan_replace: $scan_count scan flops, SE on net [$scan_en_net getName]"
