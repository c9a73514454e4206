# Clock arrival and worst slack at each SRAM

# Read the routed layout at one corner
foreach library $::env(MACRO_LIBS) {
  read_liberty $library
}
read_db $::env(LAYOUT_DB)
read_spef $::env(MACRO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(MACRO_SDC)
set_propagated_clock [all_clocks]
set corner $::env(MACRO_CORNER)

# Return the worst of a slack property over pins, in ps
proc worst {pins property} {
  set result ""
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {$slack eq "" || $slack eq "INF"} continue
    if {$result eq "" || $slack < $result} {
      set result $slack
    }
  }
  if {$result eq ""} {
    return "none"
  }
  return [format %.1f $result]
}

# Count the hold buffers that the repair strung ahead of a macro's inputs, and the longest such string
proc hold_buffers {inst} {
  set count 0
  set longest 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} continue
    set net [$iterm getNet]
    set length 0
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match hold* [[$driver getInst] getName]]} break
      incr length
      set net [[[$driver getInst] findITerm A] getNet]
    }
    incr count $length
    set longest [expr {max($longest, $length)}]
  }
  return "$count longest $longest"
}

# Report each macro: its clock, the request paths into it, its read data out, and its clock gate if it has one
set macros 0
puts "macro_paths: corner $corner, arrival and slack in ps"
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set clock_pin [get_pins $name/clk]
  set inputs [get_pins -filter "direction == input" $name/*]
  set inputs [lsearch -all -inline -not -exact $inputs $clock_pin]
  set outputs [get_pins -filter "direction == output" $name/*]
  set arrival [format %.1f [get_property $clock_pin arrival_max_rise]]
  set line "macro_paths: $name clock $arrival in setup [worst $inputs slack_max] hold [worst $inputs slack_min]"
  append line " out setup [worst $outputs slack_max] hold [worst $outputs slack_min]"
  append line " hold buffers [hold_buffers $inst]"

  # Find the gate that drives the macro clock, if any
  set driver [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
  if {[string match ICG* [[$driver getMaster] getName]]} {
    set enable [get_pins [$driver getName]/ENA]
    set gate_clock [get_pins [$driver getName]/CLK]
    append line " gate clock [format %.1f [get_property $gate_clock arrival_max_rise]]"
    append line " enable setup [worst $enable slack_max] hold [worst $enable slack_min]"
  }
  puts $line
  incr macros
}
if {$macros == 0} {
  error "macro_paths: the layout has no macros"
}
puts "macro_paths: $macros macros"
