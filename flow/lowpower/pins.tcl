# Pins of the released layout

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set release_def $::env(RELEASE_DEF)
puts "pins: taking the signal pins from $release_def"

# Read the pin section of the released DEF
set file [open $release_def]
set text [read $file]
close $file
if {![regexp {UNITS DISTANCE MICRONS ([0-9]+) ;} $text -> def_units] || $def_units != $dbu} {
  error "pins: $release_def has no units of $dbu per micron"
}
if {![regexp {\nPINS ([0-9]+) ;(.*?)\nEND PINS} $text -> pin_count section]} {
  error "pins: $release_def has no pin section"
}

# Split it into one entry a pin
set entries [lrange [split [string map {"\n    - " "\x01"} $section] "\x01"] 1 end]
if {[llength $entries] != $pin_count} {
  error "pins: $release_def lists $pin_count pins but holds [llength $entries]"
}

# Fix each signal pin at its released shape, layer and location, so that the pin placer leaves it there. The grid
# makes the supply pins.
set placed 0
foreach entry $entries {
  set name [lindex $entry 0]
  if {[string match "* + SPECIAL *" $entry]} continue
  set pattern {\+ LAYER (\S+) \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \)\s+\+ PLACED \( (-?[0-9]+) (-?[0-9]+) \) N ;}
  if {![regexp $pattern $entry -> layer_name x1 y1 x2 y2 x y]} {
    error "pins: cannot read the shape of $name in $release_def"
  }
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "pins: $name of the released layout is no port of the design"
  }
  set layer [$tech findLayer $layer_name]
  foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
  $bpin setPlacementStatus FIRM
  incr placed
}

# Stop where a port of the design has no released pin
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {![llength [$bterm getBPins]]} {
    error "pins: [$bterm getName] has no pin in $release_def"
  }
}
puts "pins: $placed signal pins placed as released"
