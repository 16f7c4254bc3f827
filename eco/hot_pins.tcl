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
        lappend pins [list $name {*}$shape $x $y]
        set name ""
    }
}
close $file

set moved 0
foreach entry $pins {
    lassign $entry pin layer x1 y1 x2 y2 x y
    if {[$block findBTerm $pin] eq "NULL"} { error "hot pins: $pin is not a port of the fixed netlist" }
    set center [list [expr {($x + ($x1 + $x2) / 2.0) / $dbu}] [expr {($y + ($y1 + $y2) / 2.0) / $dbu}]]
    set size [list [expr {($x2 - $x1) / double($dbu)}] [expr {($y2 - $y1) / double($dbu)}]]
    place_pin -pin_name $pin -layer $layer -location $center -pin_size $size
    incr moved
}
set ports 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} { incr ports }
}
if {$moved != $ports} { error "hot pins: $moved pins from the reference for $ports signal ports" }
puts "hot pins: $moved signal pins placed as in [file tail $reference]"
write_db $floorplan
