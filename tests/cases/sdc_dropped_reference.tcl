# The reference pin is dropped and its arrival with it, so every port delay
# counts from the ideal clock edge.
proc reference_arrival {pin_name clock side} {
  return 0.0
}
