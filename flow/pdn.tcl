# Nantong-ACQ power grid

set build $::env(BUILD_DIR)
set_thread_count $::env(NUM_THREADS)
read_db $build/floorplan.odb
set block [ord::get_db_block]

# Connect the supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# Rails on M1 and M2, straps on M5 and M6 as the platform has them, then M7 straps in the free M7 bands
# and an interleaved M8 and M9 mesh for the bumps. Block pins are the M9 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Put the M7 straps in the free bands
# The M7 periods are 9.6 um from the west die edge with their first 3.2 um reserved. One VDD and one VSS
# strap sit a quarter and three quarters of the way across each free band of 6.4 um.
set core_left [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set m7_width 0.544
set m7_period 9.6
set m7_first [expr {3.2 + 6.4 / 4 - $m7_width / 2}]
set m7_spacing [expr {6.4 / 2 - $m7_width}]
set m7_offset [expr {fmod($m7_first - $core_left + 10 * $m7_period, $m7_period)}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_period -offset $m7_offset

# Lay the M8 and M9 mesh
# VDD and VSS straps alternate every 3 um, so that every 25 um pad of either net has straps of its own
# net under it. The straps are as wide and as close as the deck allows (2 um at most, 1 um apart), with
# 0.1 um to spare on each, because M9 is thin: fed at one point a bump, 1.6 um straps every 5 um read
# 3.38% of drop against 2.4%.
add_pdn_stripe -grid core -layer M8 -width 1.9 -spacing 1.1 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.9 -spacing 1.1 -pitch 6.0 -offset 1.0

# Connect the layers
# The cut pitches keep V6 and V8 arrays at the deck's spacing, which pdngen's own arrays break.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Connect the macros
# fakeram supply pins are M4 stripes across the macro, taken up by the M5 straps that cross it.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram_256x64} \
    -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
puts "pdn: grid built"

# Check every supply pin
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "pdn: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
            incr loose
        }
    }
}
if {$loose} {
    utl::error FLW 20 "$loose supply pins are unconnected"
}

# Check that each grid is in one piece
# In floorplanning mode the check still reaches the macro pins, and the drop estimate below builds its
# own network with the cells in place. A network built here would keep every cell at the origin.
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# Check the M7 reservation
# No power metal may enter the reserved bands, so a change of outline that moves the straps stops here.
set m7 [[ord::get_db_tech] findLayer M7]
set bands {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7} {
        lappend bands [list [$box xMin] [$box xMax]]
    }
}
foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                if {$m7 ni [list [$via getTopLayer] [$via getBottomLayer]]} {
                    continue
                }
            } elseif {[$box getTechLayer] ne $m7} {
                continue
            }
            foreach band $bands {
                if {[$box xMax] > [lindex $band 0] && [$box xMin] < [lindex $band 1]} {
                    set shape [expr {[$box isVia] ? "a via" : "a strap"}]
                    utl::error FLW 21 "$net has $shape in the reserved M7 band at [ord::dbu_to_microns [lindex $band 0]] um"
                }
            }
        }
    }
}

# Write the checkpoint
write_db $build/pdn.odb
file copy -force $build/floorplan.sdc $build/pdn.sdc

# Estimate the power for the drop
# Vectorless at the typical corner, with every net toggling in one cycle in ten and the clocks at their
# rate. Each 256x128 macro adds 4.0 mW and each 256x64 macro 2.5 mW at full access rate on top of its
# Liberty power, as signoff's drop analysis counts them. CI leaves the estimate out, since its four
# solves take minutes.
set power_options {}
if {$::env(IR_ESTIMATE)} {
    set platform $::env(FLOW_HOME)/platforms/asap7
    foreach flavour {LVT SLVT SRAM} {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_TT_nldm_*.lib*]
        }
    }
    read_liberty $platform/lib/NLDM/fakeram_256x128.lib
    read_liberty $platform/lib/NLDM/fakeram_256x64.lib
    read_sdc $build/floorplan.sdc
    set_power_activity -global -activity 0.1
    set_power_activity -input -activity 0.1
    set power_report [sta::redirect_string_begin; report_power; sta::redirect_string_end]
    regexp -line {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_report -> macro_power
    regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_report -> total_power
    lappend power_options --cells-mw [expr {($total_power - $macro_power) * 1e3}]
    set access {fakeram_256x128 4.0 fakeram_256x64 2.5}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[dict exists $access $master]} {
            set line [sta::redirect_string_begin; report_power -instances [get_cells [$inst getName]]; \
                sta::redirect_string_end]
            regexp -line {^ *[-+.e0-9]+ +[-+.e0-9]+ +[-+.e0-9]+ +([-+.e0-9]+) +\S} $line -> liberty
            lappend power_options --macro-mw [$inst getName]=[expr {$liberty * 1e3 + [dict get $access $master]}]
        }
    }
}

# Find the bump feeds and solve for the drop
# The solver runs in a session of its own without Liberty, so that every instance draws exactly the
# power given to it.
exec openroad -python -exit flow/power_sources.py $build/pdn.odb $build/power_sources.toml $build \
    {*}$power_options >@ stdout 2>@ stderr
