# Clock groups of the equalizer taps

# Hold the SRAM clock pins off the tree as before
source [file join [file dirname [info script]] .. cts.tcl]

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
if {$clock_net eq "NULL"} {
  error "cts: the clk port drives no net"
}

# Move a set of clock pins onto a new buffer at their centre, fed from the core clock net. The buffer is marked as
# a leaf of the tree, so that the tree builder takes it as one sink, drives it like a register and builds nothing
# below it. Cells put in by hand are otherwise rebuilt by the tree builder and the repair, so it is also dont_touch.
proc clock_group {name source_net pins} {
  set block [ord::get_db_block]
  set x 0
  set y 0
  foreach pin $pins {
    set box [[$pin getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
  }
  set count [llength $pins]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] $name]
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source_net
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
  $buffer setLocation [expr {$x / $count}] [expr {$y / $count}]
  $buffer setPlacementStatus PLACED
  set_dont_touch [sta::db_to_sta_inst $buffer]
  set_cts_config -leaf_gates [list [sta::db_to_sta_inst $buffer]]
}

# Collect the clock pins of each tap on the core clock net
set tap_pins [dict create]
foreach pin [$clock_net getITerms] {
  if {![$pin isInputSignal]} continue
  set name [string map {\\ ""} [[$pin getInst] getName]]
  if {[regexp {^u_equalizer_([0-9]+)\.g_tap\[([0-9]+)\]\.(.*)$} $name -> unit tap register]} {
    dict lappend tap_pins "$unit $tap" [list $register $pin]
  }
}
if {![dict size $tap_pins]} {
  error "cts: no equalizer tap registers on [$clock_net getName]"
}

# Give each multiplier of a tap one leaf buffer for its sample copy and its product. A setup path from a sample
# copy to its product then has both ends on one clock net, where the stock clustering by place splits some taps
# high up in the tree. The 40 or so registers of a multiplier stay within the leaf fanout limit of 64.
set multipliers {common broadcast_sum common_product quadrature broadcast_q q_product in_phase broadcast_i i_product}
dict for {key entries} $tap_pins {
  lassign $key unit tap
  foreach {multiplier sample product} $multipliers {
    set pins {}
    foreach entry $entries {
      lassign $entry register pin
      if {[string match "${sample}\\\[*" $register] || [string match "${product}\\\[*" $register]} {
        lappend pins $pin
      }
    }
    if {![llength $pins]} {
      error "cts: tap $tap of equalizer $unit has no $sample or $product registers"
    }
    clock_group clock_equalizer_${unit}_tap_${tap}_$multiplier $clock_net $pins
    puts "cts: equalizer $unit tap $tap $multiplier multiplier, [llength $pins] registers on one leaf buffer"
  }
}
