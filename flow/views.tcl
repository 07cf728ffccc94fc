# Hand-off views

set results $::env(VIEW_RESULTS)
set out $::env(VIEW_OUT)
set step $::env(VIEW_STEP)
set design $::env(DESIGN_NAME)
set final_db $results/6_final.odb

proc need {path} {
  if {![file isfile $path]} {
    utl::error FLW 981 "Missing input $path."
  }
}

# Find the masters of the filler cells
proc filler_masters {} {
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] eq "CORE_SPACER"} {
        lappend names [$master getName]
      }
    }
  }
  return $names
}

file mkdir $out

switch $step {
  netlist {
    need $final_db
    read_db $final_db

    # Write the netlist without and with supplies
    # Fillers are left out of both. Antenna diodes stay, because the SPEF
    # names their pins.
    set fillers [filler_masters]
    write_verilog -remove_cells $fillers $out/$design.v
    write_verilog -include_pwr_gnd -remove_cells $fillers $out/${design}_power.v
    utl::info FLW 982 "Wrote the netlists of $final_db."
  }

  lef {
    need $final_db
    read_db $final_db
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
    utl::info FLW 983 "Wrote the abstract LEF of $final_db."
  }

  parasitics {
    need $final_db
    need $::env(RCX_RULES)
    read_db $final_db

    # Extract once at the kit's nominal rules
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    file delete $design.totCap
    write_spef $out/${design}_typ.spef

    # Scale the capacitance to max RC (slow) and min RC (fast)
    # These are the ECO stage's factors, 1.12 and 0.88 of nominal, with the
    # resistance left at nominal. adjust_rc scales the values already held,
    # so the second call takes the ratio of the two.
    set max_rc 1.12
    set min_rc 0.88
    adjust_rc -res_factor 1.0 -cc_factor $max_rc -gndc_factor $max_rc
    write_spef $out/${design}_slow.spef
    adjust_rc -res_factor 1.0 -cc_factor [expr {$min_rc / $max_rc}] -gndc_factor [expr {$min_rc / $max_rc}]
    write_spef $out/${design}_fast.spef
    utl::info FLW 984 "Wrote the SPEF of the typical, slow and fast corners."
  }

  timing {
    set corner $::env(VIEW_CORNER)
    set sdc $::env(VIEW_SDC)
    set spef $out/${design}_$corner.spef
    set libs_variable [string toupper $corner]_LIB_FILES
    if {![info exists ::env($libs_variable)]} {
      utl::error FLW 985 "No Liberty files for corner $corner ($libs_variable is unset)."
    }
    foreach path [list $final_db $spef $sdc {*}$::env($libs_variable)] {
      need $path
    }

    # Load this corner alone
    foreach lib $::env($libs_variable) {
      read_liberty $lib
    }
    read_db $final_db
    read_spef $spef

    # Read the mode's SDC without its driving cells
    # write_timing_model adds the clock port's driving cell to every arc, so
    # set_driving_cell is made a no-op while the SDC is read.
    rename set_driving_cell sdc_set_driving_cell
    proc set_driving_cell {args} {}
    set ::clock_tree_built 1
    read_sdc $sdc
    rename set_driving_cell {}
    rename sdc_set_driving_cell set_driving_cell

    # Write the model from the propagated clocks
    set_propagated_clock [all_clocks]
    set_clock_latency -source 0 [all_clocks]
    write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
    utl::info FLW 986 "Wrote the $corner timing model from $spef and $sdc."
  }

  default {
    utl::error FLW 987 "Unknown view step $step."
  }
}
