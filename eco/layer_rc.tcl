# LAYER VALUES
# The values (kohm and fF a micron) that the top's own global route stage fits to the extraction
# for its design-rule repair.
proc eco_fitted_layer_rc {} {
  foreach {layer resistance capacitance} {
    M2 0.0402 0.1845
    M3 0.0418 0.1540
    M4 0.0268 0.1894
    M5 0.0347 0.1716
    M6 0.0186 0.2026
    M7 0.0171 0.1470
  } {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
  }
}
