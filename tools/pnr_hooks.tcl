# Router-specific steps that the flow scripts call at fixed points.
proc stage_hook {point} {
  switch $point {
    repair {
      # Repairs would also buffer against crosstalk, which no limit asks for
      # and which filled the routing of a large top until it was turned off.
      set_signoff_parts -noise_cures 0
    }
  }
}
