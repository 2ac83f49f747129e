# extraction and the reading of extracted parasitics, for the stages after detailed routing

# the platform's RC script sets via resistances of its own; extraction uses the technology LEF's
# values per cut, as sign-off does
proc set_cut_resistances {} {
  set tech [ord::get_db_tech]
  set layer ""
  set cut 0
  set in [open $::tech_lef]
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\w+)\s*$} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([\d.eE+-]+)\s*;} $line -> ohms]} {
      [$tech findLayer $layer] setResistance $ohms
    } elseif {[regexp {^\s*END\s+(\w+)} $line -> name] && $name eq $layer} {
      set layer ""
      set cut 0
    }
  }
  close $in
}

# the corners scale the nominal extraction by capacitance_scale (flow/lib/backend.tcl)
proc write_corner_spef {nominal file corner} {
  copy_spef $nominal $file [list "*C_UNIT 1 PF" "*C_UNIT [dict get $::capacitance_scale $corner] PF"]
}

# a copy of a SPEF file with its header lines mapped; the nets follow unchanged
proc copy_spef {source target mapping} {
  set in [open $source]
  set out [open $target w]
  while {[gets $in line] >= 0} {
    puts $out [string map $mapping $line]
    if {[string match {\*D_NET *} $line]} {
      break
    }
  }
  fcopy $in $out
  close $in
  close $out
}

# extraction of a routed database: the nominal SPEF and one for each corner, which the session then
# times with. Extraction drops the detailed router's patches from the database in memory, so a stage
# that extracts writes its database first or not at all
proc extract_layout {stem} {
  set_cut_resistances
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::rcx_rules
  write_parasitics $stem.nominal.spef
  foreach corner $::corners {
    write_corner_spef $stem.nominal.spef $stem.$corner.spef $corner
  }
  read_extracted $stem
}

proc read_extracted {stem} {
  foreach corner $::loaded_corners {
    read_parasitics $stem.$corner.spef $corner
  }
  check_annotation
}

# names of the flat layout hold slashes (u_sw/..., and the tree's nets and buffers named after the
# switched clock gates' nets, such as clknet_0_u_sw/clk_gate_124), which the SPEF format would take for
# hierarchy. The files are written and read with the divider '|', as sign-off's are: written with '/',
# the reader found neither the nets nor the pins of the tree below the switched gates, and the fourth
# pass's final stage timed 1,590 drivers, most of them clock buffers, with no parasitics
proc write_parasitics {file} {
  sta::set_path_divider |
  write_spef $file
  sta::set_path_divider /
}

proc read_parasitics {file corner} {
  set in [open $file]
  set divider ""
  while {[gets $in line] >= 0 && $divider eq ""} {
    regexp {^\*DIVIDER\s+(\S)} $line -> divider
  }
  close $in
  if {$divider eq ""} {
    utl::error FLW 102 "$file has no *DIVIDER line"
  }
  sta::set_path_divider $divider
  read_spef -corner $corner $file
  sta::set_path_divider /
}

# a driver with no annotation fails the stage that reads extracted parasitics, unless its net has
# nothing else on it (an unused input port, an SRAM output left open, the tree builder's dummy loads),
# which gives the extractor no wire
proc check_annotation {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
    utl::error FLW 103 "the parasitic annotation report did not parse:\n$report"
  }
  set block [ord::get_db_block]
  set open 0
  set missing {}
  set section ""
  foreach line [split $report "\n"] {
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} {
      continue
    }
    # a partially annotated driver's unannotated loads follow it, indented one step further
    set name [string trim $line]
    if {$name eq "" || [string match "  *" $line]} {
      continue
    }
    if {$section ne "unannotated"} {
      lappend missing $name
      continue
    }
    if {[driver_net_is_open $block $name]} {
      incr open
    } else {
      lappend missing $name
    }
  }
  if {[llength $missing] != $unannotated - $open + $partial} {
    utl::error FLW 103 "the parasitic annotation report did not parse: [llength $missing] names for $unannotated + $partial drivers less $open open ones"
  }
  utl::info FLW 104 "parasitics: $unannotated drivers unannotated ($open of them on nets with no other pin), $partial partially"
  if {[llength $missing] > 0} {
    utl::error FLW 105 "extracted parasitics leave [llength $missing] drivers of connected nets without annotation, such as [lrange $missing 0 4]"
  }
}

proc driver_net_is_open {block name} {
  set slash [string last / $name]
  if {$slash < 0} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      return 0
    }
    set net [$bterm getNet]
  } else {
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      return 0
    }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} {
      return 0
    }
    set net [$iterm getNet]
  }
  if {$net eq "NULL"} {
    return 1
  }
  return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] <= 1}]
}


