# parasitic estimates of the stages from the clock tree on, calibrated to the extraction
# Fitted on the second full pass (runs/09): the extracted wire capacitance of 14,603 routed signal nets
# longer than 50 um, by least squares on each net's routed length per layer from its DEF, gave at the
# nominal extraction, in fF/um:
#   Metal1 0.129  Metal2 0.145  Metal3 0.180  Metal4 0.162  Metal5 0.187
# (median error 11% a net). The platform's estimates are 0.169, 0.183 and 0.166 on Metal2 to Metal4,
# close enough, but 0.086 on Metal5, which carries the long nets over the SRAMs: a net of lane 1 with
# 1,021 um of its 1,308 um on Metal5 was estimated at 0.112 pF on its global routes and extracted at
# 0.299 pF. The placement estimate (set_wire_rc) was 1.20 times low in the median over nets of more
# than 50 fF, from routes that go round the SRAMs.
# The extraction scales capacitance by 1.12 at the slow corner and 0.88 at the fast one, and each corner
# gets the same scale here. Resistances stay the platform's.
# (sourced inside set_parasitics, so its settings are global by name)
set ::rc_fit {Metal1 1.29e-4 Metal2 1.45e-4 Metal3 1.80e-4 Metal4 1.62e-4 Metal5 1.87e-4}
set ::rc_placement_scale 1.20

proc calibrate_parasitics {corners} {
  foreach corner $corners {
    set scale [dict get $::capacitance_scale $corner]
    dict for {layer capacitance} $::rc_fit {
      set_layer_rc -corner $corner -layer $layer -capacitance [expr {$capacitance * $scale}]
    }
  }
  # placement estimates: the platform's signal wire capacitance, scaled
  set_wire_rc -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $::rc_placement_scale}]
  utl::info FLW 99 "parasitic estimates calibrated to the extraction at corners $corners"
}
