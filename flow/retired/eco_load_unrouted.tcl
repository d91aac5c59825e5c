# RETIRED: not part of the build or of CI.
# This block ran inside flow/eco_load.tcl at commit 3565af3, between the load
# limits and the routing of that stage, where global_route -start_incremental
# was open, $block was the design's block, and the stage routed again if
# $unrouted was not empty. It moved the driver of every net with a load but
# no wire by one site and back; in the layout of that commit the three nets
# that it found stayed without wire. The ECO rounds now make the nets of the
# clock trim again in their own session (flow/eco.tcl, Trim nets), and each
# routing stage stops the flow on a net without wire (flow/wires.tcl).

# UNROUTED NETS
# ECO round 1's incremental router routes the nets that change in its own
# session. The output nets of clock trim cells that legalization did not
# move changed in the trim's session before it, and three of them were left
# without wires in release 1.4's build C. Round 1 did route the two whose
# cells legalization moved, so the driver of every net with a load but no
# wire is moved by one site and back. In build C that left the three nets
# unrouted too (as did reconnecting the driver), and the stage lists them.
set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] ne "NULL"} continue
    set driver NULL
    set pins 0
    foreach iterm [$net getITerms] {
        incr pins
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    incr pins [llength [$net getBTerms]]
    if {$driver eq "NULL" || $pins < 2} continue
    set inst [$driver getInst]
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + [database_units 0.48]}] $y
    $inst setLocation $x $y
    lappend unrouted [$net getName]
}
puts "Unrouted nets: [llength $unrouted] [join $unrouted {, }]"

