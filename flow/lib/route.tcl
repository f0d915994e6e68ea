# procs of the routing and final stages: detailed routing with its check,
# fill, and the final views of a database. Sourced by the tile's route,
# final and ECO stages and, through flow/lib/grade.tcl, by the fast grade's.

# every fill and decap cell of each flavour, largest first, since a row gap
# beside an SLVT cell takes SLVT filler
proc filler_masters {} {
  set fillers {}
  foreach flavour {L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fillers ${cell}_ASAP7_75t_$flavour
    }
  }
  return $fillers
}

# filler in every row gap, then the supply connections and their check
proc fill_rows {fillers} {
  filler_placement $fillers
  check_legal_placement
  global_connect
  check_supply
}

# detailed routing; a violation left writes failed_db and stops the run
proc route_detail {label report failed_db} {
  detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
  set violations [detailed_route_num_drvs]
  puts "$label: $violations violations after detailed routing"
  if {$violations > 0} {
    write_db $failed_db
    error "detailed routing left $violations violations, see $report"
  }
}

# masters of fill, decap and taps in every library, left out of netlists
proc physical_masters {} {
  set masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[string match {FILLER*} [$master getName]] || [string match {DECAP*} [$master getName]] ||
          [$master getType] eq "CORE_WELLTAP"} {
        lappend masters [$master getName]
      }
    }
  }
  return $masters
}

# views of a final database: database, DEF, netlist without physical
# cells, and the extraction (OpenRCX, the kit's one rule set for every
# corner) read back at each corner
proc write_final_views {prefix physical_masters} {
  write_db $prefix.odb
  write_def $prefix.def
  write_verilog -remove_cells $physical_masters $prefix.v
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $prefix.spef
  foreach corner $::flow_corners {
    read_spef -corner $corner $prefix.spef
  }
}
