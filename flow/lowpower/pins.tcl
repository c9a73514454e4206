# Pins of the released abstract

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set release_lef $::env(RELEASE_LEF)
puts "pins: taking the signal pins from $release_lef"

# Read the pin blocks of the released LEF, a list of name and text for each
set file [open $release_lef]
set blocks {}
set name ""
while {[gets $file line] >= 0} {
  if {[regexp {^  PIN (\S+)$} $line -> name]} {
    set body ""
  } elseif {$name ne "" && $line eq "  END $name"} {
    lappend blocks $name $body
    set name ""
  } elseif {$name ne ""} {
    append body $line "\n"
  }
}
close $file
if {![llength $blocks]} {
  error "pins: $release_lef holds no pins"
}

# Fix each signal pin at its released layer and shape, so that the pin placer leaves it there. The grid makes the
# supply pins.
set placed 0
foreach {name body} $blocks {
  if {![string match "*USE SIGNAL ;*" $body]} continue
  set pattern {LAYER (\S+) ;\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;}
  if {[regexp -all $pattern $body] != 1 || ![regexp $pattern $body -> layer_name x1 y1 x2 y2]} {
    error "pins: $name in $release_lef has no single shape"
  }
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "pins: $name of the released abstract is no port of the design"
  }
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    error "pins: $name lies on $layer_name, which the technology lacks"
  }
  foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer {*}[lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $dbu)} }]
  $bpin setPlacementStatus FIRM
  incr placed
}

# Stop where a port of the design has no released pin
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {![llength [$bterm getBPins]]} {
    error "pins: [$bterm getName] has no pin in $release_lef"
  }
}
puts "pins: $placed signal pins placed as released"
