# Probe of run r07: route a sample of nets with every other net held
# usage: FLOW_DIR=DIR PROBE_DB=ROUTED.odb PROBE_HOLD=1|0 PROBE_DEF=OUT.def openroad -threads 8 -no_init -exit runs/r07/held_route_probe.tcl
# The wires of every 250th routed signal net are destroyed and routed again,
# either with the other nets held as special wires (PROBE_HOLD=1) or with
# the router alone (PROBE_HOLD=0). Nothing is written into FLOW_DIR.
source flow/setup.tcl
set ::clock_tree_built 1
read_stage $::env(PROBE_DB)
set block [ord::get_db_block]

# Sample
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -start_incremental
set count 0
set destroyed {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
        continue
    }
    if {[incr count] % 250 == 0} {
        odb::dbWire_destroy [$net getWire]
        lappend destroyed [$net getName]
    }
}
global_route -end_incremental -allow_congestion
puts "probe: [llength $destroyed] nets to route"

# Held nets
set held {}
if {$::env(PROBE_HOLD)} {
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {[$net isSpecial] || $wire eq "NULL"} {
            continue
        }
        set special [odb::dbSWire_create $net ROUTED]
        set shapes [odb::dbWirePathItr]
        $shapes begin $wire
        while {[$shapes getNextPath $path]} {
            while {[$shapes getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    lassign [$shape getViaXY] x y
                    odb::dbSBox_create $special $via $x $y NONE
                } else {
                    odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
                }
            }
        }
        $wire detach
        $net clearGuides
        $net setSpecial
        foreach iterm [$net getITerms] {
            $iterm clearPrefAccessPoints
        }
        lappend held $net $wire
    }
    puts "probe: [expr {[llength $held] / 2}] nets held"
}

# Route
set start [clock seconds]
detailed_route -droute_end_iter 64 -verbose 1
puts "probe: detailed route [expr {[clock seconds] - $start}] s, [drt::detailed_route_num_drvs] violations"
foreach {net wire} $held {
    $net destroySWires
    $net clearSpecial
    $wire attach $net
}
write_def $::env(PROBE_DEF)
