# Nantong-ACQ finish

set build $::env(BUILD_DIR)
set_thread_count $::env(NUM_THREADS)
read_db $build/eco_fix_swap.odb
set block [ord::get_db_block]

# Fill the rows
# Fill goes in after routing, as plain filler with nothing but the rails, so that every row is continuous
# and every n-well reaches a tap. Decap would put M1 beside routed wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement

# Connect the supplies
global_connect
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr loose
        }
    }
}
if {$loose} {
    utl::error FLW 150 "$loose supply pins are unconnected"
}

# Check that every row is filled
# Each row piece must be covered from end to end by the cells, taps and macros that overlap it.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set spans_at {}
foreach inst [$block getInsts] {
    set cell [$inst getBBox]
    for {set y [$cell yMin]} {$y < [$cell yMax]} {incr y $row_height} {
        dict lappend spans_at $y [list [$cell xMin] [$cell xMax]]
    }
}
set gaps 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set x [$box xMin]
    if {[dict exists $spans_at [$box yMin]]} {
        foreach span [lsort -integer -index 0 [dict get $spans_at [$box yMin]]] {
            lassign $span left right
            if {$right <= [$box xMin] || $left >= [$box xMax]} {
                continue
            }
            if {$left >= $x + $site_width} {
                incr gaps
            }
            set x [expr {max($x, $right)}]
        }
    }
    if {$x + $site_width <= [$box xMax]} {
        incr gaps
    }
}
if {$gaps} {
    utl::error FLW 151 "$gaps gaps are left in the rows"
}
puts "finish: every row is filled"

# Write the database, the DEF and the netlist
# The netlist leaves out the physical cells: taps, decap and filler.
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} && [$master getName] ni $physical} {
        lappend physical [$master getName]
    }
}
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $physical $build/final.v
puts "finish: wrote $build/final.odb, final.def and final.v"
