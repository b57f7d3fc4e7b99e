# Scan chain trace through the database

# Follow chain k back from scan_out[k] to its scan input
# Returns a dict with status (ok or broken), reason, flops and insts (head first), latches and inverters.
proc chain_trace {block k} {
    set result [dict create status broken reason "" flops {} latches 0 inverters 0]
    set bterm [$block findBTerm scan_out\[$k\]]
    if {$bterm eq "NULL"} {
        dict set result reason "no port scan_out\[$k\]"
        return $result
    }
    set net [$bterm getNet]
    set flops {}
    set insts {}
    set latches 0
    set inverters 0
    set seen [dict create]
    while {1} {
        if {$net eq "NULL"} {
            dict set result reason "unconnected pin after [llength $flops] flops from the tail"
            break
        }
        if {[dict exists $seen [$net getId]]} {
            dict set result reason "loop at net [$net getName]"
            break
        }
        dict set seen [$net getId] 1

        # Stop at an input port
        set port ""
        foreach candidate [$net getBTerms] {
            if {[$candidate getIoType] eq "INPUT"} {
                set port [$candidate getName]
            }
        }
        if {$port ne ""} {
            if {$port eq "scan_in\[$k\]"} {
                dict set result status ok
            } else {
                dict set result reason "reaches port $port"
            }
            break
        }

        # Step back through the driver
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            dict set result reason "net [$net getName] has no driver"
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set pin [[$driver getMTerm] getName]
        if {[string match SDF* $master] && $pin eq "QN"} {
            lappend flops [string map {\\ ""} [$inst getName]]
            lappend insts $inst
            set next SI
        } elseif {[string match DLL* $master] && $pin eq "Q"} {
            # Only a latch that is open while its clock is low holds the bit across the other clock's
            # edge. One open while its clock is high passes the new bit on that edge in silicon, which
            # a zero-delay simulation cannot show, so it breaks the chain below.
            incr latches
            set next D
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set next A
        } elseif {[regexp {^(INV|CKINV)} $master]} {
            incr inverters
            set next A
        } else {
            dict set result reason "[string map {\\ ""} [$inst getName]] ($master) pin $pin drives the chain"
            break
        }
        set net [[$inst findITerm $next] getNet]
    }
    dict set result flops [lreverse $flops]
    dict set result insts [lreverse $insts]
    dict set result latches $latches
    dict set result inverters $inverters
    return $result
}
