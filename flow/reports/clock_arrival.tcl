# Clock arrival at register and macro clock pins, shared by the timing reports

# {clock ns}: the late arrival at the pin of each clock's rising edge, whichever way the pin
# turns. Every clock of the modes rises at 0, so the arrival is the latency from its port, and
# for a generated clock it includes the path from the master's port.
proc clock_arrivals {pin} {
  # The body runs in the scope of with_output_to_variable, so it is passed with its values
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  set found {}
  foreach line [split $text \n] {
    if {![regexp {^\((\S+) \^\) r \S+:(\S+) f \S+:(\S+)} $line -> clock rise fall]} {
      continue
    }
    set late [expr {$rise ne "---" ? $rise : $fall}]
    if {$late ne "---"} {
      dict set found $clock $late
    }
  }
  return $found
}

# {clock {pin ns ...}} over every register and macro clock pin
proc sink_arrivals {} {
  set found {}
  foreach pin [all_registers -clock_pins] {
    dict for {clock late} [clock_arrivals $pin] {
      dict lappend found $clock $pin $late
    }
  }
  return $found
}

# Sinks whose clock net is not driven by a buffer or inverter, so by the root or a clock gate
proc off_tree {pins} {
  set on_tree {}
  set found {}
  foreach pin $pins {
    set net [get_nets -of_objects $pin]
    set name [get_full_name $net]
    if {![dict exists $on_tree $name]} {
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      set cell [expr {[llength $driver] ? [get_lib_cells -quiet -of_objects [get_cells -of_objects $driver]] : ""}]
      dict set on_tree $name [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
    }
    if {![dict get $on_tree $name]} {
      lappend found $pin
    }
  }
  return $found
}
