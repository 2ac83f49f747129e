# named diodes of the layout rules stage's mend session (flow/stages/rules_mend.tcl)
# the strict antenna check (scripts/antenna_strict.py) of row 45's GDS found two gates over the limit of
# 200: u_sw/u_lane2.u_ofifo.u_ram.u_macro/B_ADDR[5] at 202.5 on Metal3, which the edits session left
# without a diode because the rows within 60 um of the pin were full, and wire19071/A at 200.1 on
# Metal4, which check_antennas passes. A diode beside each
proc block_rules_mend_diodes {} {
  return {
    u_sw/u_lane2.u_ofifo.u_ram.u_macro/B_ADDR[5]
    wire19071/A
  }
}
