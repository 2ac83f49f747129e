# named diodes of release 1.2's mend session (flow/stages/rules_mend.tcl)
# release 1.2's layout (row 46) passes the strict antenna check, so it names none
proc block_rules_mend_diodes {} {
  return {}
}
