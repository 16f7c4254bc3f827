# Release 1.2's signal pins on the floorplan of the fixed RTL
# The pin placer puts the link pins by the netlist, so a new netlist moves
# them. The neighbours are built against release 1.2's pins, so every signal
# pin takes its shape and place from release 1.2's DEF before placement.

set floorplan $::env(PIN_FLOORPLAN)
set reference $::env(PIN_REFERENCE)

read_db $floorplan
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# signal pins of the reference DEF: name, layer, box and origin
set pins {}
set in_pins 0
set name ""
set file [open $reference r]
while {[gets $file line] >= 0} {
    if {[regexp {^PINS } $line]} { set in_pins 1; continue }
    if {!$in_pins} continue
    if {[regexp {^END PINS} $line]} break
    if {[regexp {^\s*- (\S+) \+ NET \S+(.*)$} $line -> pin rest]} {
        set name [expr {[string match "*SPECIAL*" $rest] ? "" : $pin}]
        continue
    }
    if {$name eq ""} continue
    if {[regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x1 y1 x2 y2]} {
        set shape [list $layer $x1 $y1 $x2 $y2]
    }
    if {[regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> status x y orient]} {
        if {$orient ne "N"} { error "hot pins: $name is placed $orient, only N is handled" }
        lappend pins [list $name {*}$shape $x $y $status]
        set name ""
    }
}
close $file

# Each pin is drawn again as the reference's box, since the pin placer can
# only centre a pin on the grid and the reference has boxes of odd width.
set moved 0
foreach entry $pins {
    lassign $entry pin layer_name x1 y1 x2 y2 x y status
    set bterm [$block findBTerm $pin]
    if {$bterm eq "NULL"} { error "hot pins: $pin is not a port of the fixed netlist" }
    set layer [[$block getTech] findLayer $layer_name]
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
    # odb calls the DEF status FIXED by the name LOCKED
    $bpin setPlacementStatus [expr {$status eq "FIXED" ? "LOCKED" : $status}]
    incr moved
}
set ports 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} { incr ports }
}
if {$moved != $ports} { error "hot pins: $moved pins from the reference for $ports signal ports" }
puts "hot pins: $moved signal pins placed as in [file tail $reference]"
write_db $floorplan
