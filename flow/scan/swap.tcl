# ============================================================================
# swap.tcl             Scan flop swap and clock gate test enables
# ============================================================================

set block       [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

# odb cannot swap masters whose pin counts differ, so each flop is rebuilt
# under its own name. SI stays open until the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        set name [$inst getName]
        odb::dbInst_destroy $inst

        set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set scan_flop [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan_flop findITerm $pin] connect $net
            }
        }
        [$scan_flop findITerm SE] connect $scan_enable
        incr swapped
    } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
        error "[$inst getName] is a $master, which has no scan twin in the chains"
    }
}

# ----------------------------------------------------------------------------
# Clock gate test enables
# ----------------------------------------------------------------------------

# Synthesis ties SE of its own clock gates low. Each tie cell left without a
# load is removed with its net.
set gates 0
set released {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    incr gates
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net eq $scan_enable} {
        continue
    }
    $test_enable disconnect
    $test_enable connect $scan_enable
    if {$net ne "NULL"} {
        lappend released $net
    }
}

set ties_removed 0
foreach net [lsort -unique $released] {
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 1} {
        continue
    }
    set tie [[lindex [$net getITerms] 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
        incr ties_removed
    }
}

puts "scan swap: $swapped flops, $gates clock gates on scan_en, $ties_removed tie cells removed"
