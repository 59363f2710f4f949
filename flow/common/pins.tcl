# Pin placement by edge

# Each entry names an edge, the span along it in um and the port patterns
# whose pins go there
proc place_block_pins {edges} {
  foreach {edge low high patterns} $edges {
    set names {}
    foreach pattern $patterns {
      foreach port [get_ports $pattern] {
        lappend names [get_full_name $port]
      }
    }
    set_io_pin_constraint -pin_names $names -region $edge:$low-$high
    puts "flow: [llength $names] pins on the $edge edge from $low to $high um"
  }
  place_pins -hor_layers $::pin_layers_horizontal -ver_layers $::pin_layers_vertical -min_distance 0.096
}
