# Router-specific steps that the flow scripts call at fixed points.
proc stage_hook {point} {
  switch $point {
    repair {
      # Repairs would also buffer against crosstalk, which no limit asks for
      # and which filled the routing of a large top until it was turned off.
      set_signoff_parts -noise_cures 0
    }
    eco_layers {
      # The nets of a metal-only change keep to the layers that it may alter.
      set_net_routing -layers $::eco_layers [get_nets $::eco_net_names]
    }
    eco_route {
      # Antennas are cured by metal bridges alone, so that no cell is added.
      set ::eco_route_options {-bridge_antennas}
    }
  }
}
