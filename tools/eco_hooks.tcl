# Router settings of the metal-only stage, beside the flow's own hooks.
source [file join [file dirname [info script]] pnr_hooks.tcl]
rename stage_hook flow_stage_hook

proc stage_hook {point} {
  switch $point {
    eco_layers {
      # The nets of the change keep to the layers that it may alter.
      set_net_routing -layers $::eco_layers [get_nets $::eco_net_names]
    }
    eco_route {
      # Antennas are cured by metal bridges alone, so that no cell is added.
      set ::eco_route_options {-bridge_antennas}
    }
    default {
      flow_stage_hook $point
    }
  }
}
