source flow/common/settings.tcl
source flow/common/setup.tcl

set level $::env(LEVEL)
set view $::env(VIEW)
set out $::env(OUT)
read_db $::env(DATABASE)

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $out
  exit
}

if {$view eq "netlist"} {
  write_verilog -include_pwr_gnd $out
  exit
}

# timing views of a corner, with the partition's own view of that corner at the top
proc corner_views {corner} {
  set files $::liberty($corner)
  if {[info exists ::env(PART_LIB)]} {
    lappend files [string map [list _SS.lib _$corner.lib] $::env(PART_LIB)]
  }
  return $files
}

# The timing model is written like the partition's abstract: one corner a session, since with several loaded the fast
# view takes the slow clock-to-output, and from the functional constraints without the driving cells, which the model
# would otherwise count into every arc.
if {$view eq "liberty"} {
  set corner $::env(CORNER)
  foreach file [corner_views $corner] {
    read_liberty $file
  }
  read_spef $::env(SPEF)
  set source [open constraints/${level}_func.sdc]
  set text [read $source]
  close $source
  set sdc $::env(WORK)/[file rootname [file tail $out]].sdc
  set target [open $sdc w]
  foreach line [split $text \n] {
    if {![string match set_driving_cell* [string trim $line]]} {
      puts $target $line
    }
  }
  close $target
  set ::clock_tree_built 1
  suppress_message STA 3793
  read_constraints $level $sdc
  set_propagated_clock [all_clocks]
  report_clock_latency -digits 1
  write_timing_model -library_name ${level}_$corner -cell_name $level $out
  exit
}

# The port budgets are taken from the registers' mean clock arrival at every corner, as sign-off reads them, so all
# three corners are loaded as scenes of the mode before its constraints.
set mode $::env(MODE)
set loaded {}
foreach corner {SS TT FF} {
  foreach file [corner_views $corner] {
    if {![dict exists $loaded $file]} {
      read_liberty $file
      dict set loaded $file 1
    }
  }
}
set_mode $mode
foreach corner {SS TT FF} {
  define_scene [string tolower $corner] -mode $mode -liberty [corner_views $corner]
}
set ::clock_tree_built 1
suppress_message STA 3793
read_spef $::env(SPEF)
read_sdc -mode $mode constraints/${level}_$mode.sdc

if {$view eq "sdc"} {
  write_sdc -mode $mode $out
  exit
}

# port budgets alone, headed by the arrival of their reference register at each corner
set written $::env(WORK)/[file rootname [file tail $out]]_full.sdc
write_sdc -mode $mode $written
set source [open $written]
set lines {}
set references {}
while {[gets $source line] >= 0} {
  if {[regexp {^(create_clock|set_clock_uncertainty|set_input_delay|set_output_delay|set_driving_cell|set_load)\M} $line]} {
    lappend lines $line
    if {[regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin]} {
      dict set references $pin 1
    }
  }
}
close $source
file delete $written
set target [open $out w]
foreach pin [dict keys $references] {
  foreach scene [sta::scenes] {
    with_output_to_variable text {report_arrival -scene [$scene name] -digits 1 [get_pins $pin]}
    if {[regexp {\((\S+) \^\) r ([-\d.]+):([-\d.]+)} $text -> clock early late]} {
      puts $target [format "# reference %s, %s at %s: %.1f ps" $pin $clock [$scene name] [expr {($early + $late) / 2}]]
    }
  }
}
puts $target [join $lines \n]
close $target
