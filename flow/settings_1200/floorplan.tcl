# release 1.1's pins, so that the grade fits the same slot
set pin_view $::env(FLOW_ROOT)/flow/pins/cavally_egr.pins
