# Netlist with every register copy folded into its source, for the equivalence check
read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]

# The reset tree and the spares are held against changes in the layout, which this netlist is not.
foreach net [$block getNets] { $net setDoNotTouch 0 }
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }

# Signal behind any buffers, delay cells and inverters, as its net and the count of inversions mod 2, with a copy
# standing for its source. The tree, the repairs and the copies of other registers buffer inputs apart.
proc copy_source {block inst} {
    if {![regexp {^(.*)_clone[0-9]+$} [$inst getName] -> source]} { return "NULL" }
    $block findInst $source
}

proc root_of {block net} {
    set parity 0
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        set cell [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf_|dlygate)} $cell]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match sg13g2_inv_* $cell]} {
            set net [[$inst findITerm A] getNet]
            set parity [expr {!$parity}]
        } else {
            set source [copy_source $block $inst]
            if {$source ne "NULL"} {
                set net [[$source findITerm [[$driver getMTerm] getName]] getNet]
            }
            break
        }
    }
    list $net $parity
}

# A copy must have its source's kind of cell and the same signal on every input pin, so the two store the same value.
set folded 0
foreach inst [$block getInsts] {
    set source [copy_source $block $inst]
    if {$source eq "NULL"} continue
    # Repairs may size a copy apart from its source, so only the cell's drive may differ.
    if {[regsub {_[0-9]+$} [[$inst getMaster] getName] {}] ne [regsub {_[0-9]+$} [[$source getMaster] getName] {}]} {
        error "copies: [$inst getName] is not the kind of cell of its source"
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [[$iterm getMTerm] getName]
        if {[root_of $block [$iterm getNet]] ne [root_of $block [[$source findITerm $pin] getNet]]} {
            error "copies: [$inst getName]/$pin is not on the net of its source"
        }
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        set target [[$source findITerm [[$iterm getMTerm] getName]] getNet]
        if {$target eq "NULL"} {
            error "copies: [$source getName] leaves an output open that its copy drives"
        }
        $iterm disconnect
        foreach load [$net getITerms] {
            $load disconnect
            $load connect $target
        }
        foreach port [$net getBTerms] {
            $port disconnect
            $port connect $target
        }
        odb::dbNet_destroy $net
    }
    odb::dbInst_destroy $inst
    incr folded
}
if {!$folded} {
    error "copies: none found"
}
puts "copies: $folded folded into their sources"
write_verilog $::env(FLOW_OUTPUT)
