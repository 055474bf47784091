# the cells' threshold voltages: layout views (LEF, GDS) and timing views
# (Liberty); a configuration's setup may add to them
set layout_vts {R L}
set timing_vts {LVT RVT}

# cell_names NAMES VTS: each name in the kit's spelling for each threshold
# voltage, voltage by voltage
proc cell_names {names vts} {
  set cells {}
  foreach vt $vts {
    foreach name $names {
      lappend cells ${name}_ASAP7_75t_$vt
    }
  }
  return $cells
}

proc read_libraries {} {
  read_lefs
  read_liberties
}

proc read_lefs {} {
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $::layout_vts {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $::macro_masters {
    read_lef $platform/lef/$master.lef
  }
}

proc read_liberties {} {
  set platform $::env(PLATFORM_DIR)
  define_corners slow fast
  foreach {corner tag} {slow SS fast FF} {
    foreach vt $::timing_vts {
      foreach name [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                      OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                      SEQ_${vt}_${tag}_nldm_220123.lib] {
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$name
      }
    }
    # the macros have one typical view, read at both corners
    foreach master $::macro_masters {
      read_liberty -corner $corner $platform/lib/NLDM/$master.lib
    }
  }
}

proc set_layer_values {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  # the platform's clock wire value is an average over layers; the tree is routed on M5
  set_wire_rc -clock -layer M5
}

proc set_cell_limits {} {
  set_dont_use $::dont_use
}

# a query that finds nothing stops the run, so a constraint can't miss its object unseen
proc read_constraints {file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::flow_plain_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::flow_plain_QUERY {*}$args]
      if {![llength $found]} {
        error "constraint matches nothing: QUERY $args"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $file} message]
  foreach query $queries {
    rename ::$query {}
    rename ::flow_plain_$query ::$query
  }
  if {$failed} {
    error "reading $file: $message"
  }
}

proc load_stage {stage} {
  read_db $::build_dir/$stage.odb
  read_liberties
  set_layer_values
  set_cell_limits
  read_constraints $::sdc_file
}

proc save_stage {stage} {
  write_db $::build_dir/$stage.odb
  write_def $::build_dir/$stage.def
}

proc report_stage {stage} {
  set file $::build_dir/$stage.timing.rpt
  with_output_to_variable text {
    report_design_area
    report_tns
    report_wns
    report_worst_slack -max
    report_worst_slack -min
    report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap input_pins fanout}
    report_checks -path_delay min -group_path_count 10 -format full_clock_expanded
  }
  set channel [open $file w]
  puts $channel $text
  close $channel
  puts "stage $stage: wns [format %.1f [sta::worst_slack -max]] tns [format %.1f [sta::total_negative_slack -max]] hold [format %.1f [sta::worst_slack -min]]"
}

proc block_instances {masters} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $masters} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  string compare [$a getName] [$b getName]
}

proc microns {dbu} {
  expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

proc dbu {microns} {
  expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}
}
