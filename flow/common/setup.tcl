set build_dir $::env(BUILD_DIR)

proc read_views {corner} {
  global tech_lef cell_lefs macro_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_timing_views $corner
}

proc read_timing_views {corner} {
  global liberty
  foreach file $liberty($corner) {
    read_liberty $file
  }
}

proc read_stage {name corner} {
  global build_dir
  read_db $build_dir/$name.odb
  read_timing_views $corner
}

# The scan enable and test mode are left free, so that shift paths are timed and repaired at the functional
# period, which is tighter than the shift period. The sign-off modes hold both by case analysis.
proc read_constraints {level {sdc ""}} {
  global rc_tcl dont_use
  if {$sdc eq ""} {
    set sdc constraints/${level}_func.sdc
  }
  with_output_to_variable messages {read_sdc $sdc}
  puts -nonewline $messages
  if {[string match *WARNING* $messages]} {
    error "$sdc does not read cleanly"
  }
  foreach name {scan_en test_mode} {
    set port [get_ports -quiet $name]
    if {[llength $port]} {
      unset_case_analysis $port
    }
  }
  source $rc_tcl
  set_dont_use $dont_use
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
}

proc save_stage_def {name} {
  global build_dir
  write_def $build_dir/$name.def
}

proc check_constraints {} {
  with_output_to_variable unconstrained {check_setup -unconstrained_endpoints}
  if {[string length [string trim $unconstrained]]} {
    puts $unconstrained
    error "unconstrained endpoints"
  }
}

proc check_supplies {} {
  global_connect
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
      }
    }
  }
  if {$open} {
    error "$open supply pins are not connected"
  }
}
