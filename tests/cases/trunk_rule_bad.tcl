read_db $::env(GOOD_LAYOUT)
set block [ord::get_db_block]
set nets [lsort [lmap net [$block getNets] {expr {[$net getNonDefaultRule] ne "NULL" ? [$net getName] : [continue]}}]]
lassign $nets narrowed unruled unrouted

# the first net's segments and vias again, each a path of its own under no rule, so at the default width
set net [$block findNet $narrowed]
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set pieces {}
$path_iterator begin [$net getWire]
while {[$path_iterator getNextPath $path]} {
    set point [$path cget -point]
    set x0 [$point getX]
    set y0 [$point getY]
    while {[$path_iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        set x1 [[$path_shape cget -point] getX]
        set y1 [[$path_shape cget -point] getY]
        if {[$shape isSegment]} {
            lappend pieces [list segment [$shape getTechLayer] $x0 $y0 [list $x1 $y1]]
        } elseif {[$shape getTechVia] ne "NULL"} {
            lappend pieces [list via [[$shape getTechVia] getBottomLayer] $x1 $y1 [$shape getTechVia]]
        }
        set x0 $x1
        set y0 $y1
    }
}
set encoder [odb::dbWireEncoder]
$encoder begin [$net getWire]
foreach piece $pieces {
    lassign $piece kind layer x y end
    $encoder newPath $layer ROUTED
    $encoder addPoint $x $y
    if {$kind eq "segment"} {
        $encoder addPoint {*}$end
    } else {
        $encoder addTechVia $end
    }
}
$encoder end

# the second net loses its rule, the third its wire
[$block findNet $unruled] setNonDefaultRule NULL
odb::dbWire_destroy [[$block findNet $unrouted] getWire]

puts "narrowed $narrowed ([llength $pieces] pieces), rule taken from $unruled, wire taken from $unrouted"
write_db $::env(BAD_LAYOUT)
