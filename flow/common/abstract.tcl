set level $::env(DESIGN_NAME)
set corner $::env(SGE_CORNER)
set stage $::env(SGE_ABSTRACT_SOURCE)
set views $::env(SGE_BUILD)/$level/views
file mkdir $views

# One corner a session: with several loaded, every view gets the slow
# corner's clock-to-output, which hides hold misses at the top.
# Sign-off also wants a typical view, which the flow itself never reads.
if {$corner eq "typical"} {
  set libs [concat $::env(TC_NLDM_LIB_FILES) $::env(MACRO_SLOW_LIBS)]
} else {
  set libs $::env([string toupper $corner]_LIB_FILES)
}
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$stage.odb

# Without the driving cell, which write_timing_model would count into every
# arc (about 25 ps).
set sdc_mode flow
set sdc_no_driver 1
source $::env(SGE_ROOT)/constraints/$level/$level.sdc

source $::env(PLATFORM_DIR)/setRC.tcl
set spef $::env(RESULTS_DIR)/$stage.spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
if {[string index $stage 0] >= 4} {
  set_propagated_clock [all_clocks]
}

# INPUT SLEW
# write_timing_model gives each input one setup and one hold value, taken
# at the input transition set here. With none set, the views took 0 ps, and
# on run 31 the top reached u_slice3/bist_sel at 189 ps, where the slice's
# own path needs 55 ps more (setup 448.7 ps at 0 ps, 503.7 ps at 200 ps at
# SS): flat timing found that path 12.3 ps short where the top's own
# sign-off saw +72 ps. Each view is now written at 0 ps and at 50 ps, which
# 90% of the top's slice pins met on run 31, and keeps the setup values of
# the second and the hold values of the first (lib_max_transition.py).
# Every input carries 50 ps as its max_transition, which the top's repair
# and sign-off hold it to.
set lib $views/${level}_$corner.lib
set data_inputs [all_inputs -no_clocks]
set_input_transition 0 $data_inputs
write_timing_model -library_name ${level}_$corner $lib.0ps
set_input_transition 50 $data_inputs
write_timing_model -library_name ${level}_$corner $lib

# OCV BOUNDS
# write_timing_model sets the SDC's derates aside and times the clock from
# an ideal edge at the port. On run 36 the bist_sel setup came out 467 ps
# against 504 ps derated (SS), and the pt_in[57] hold 42 ps where flat
# timing needed 63 ps (FF, clk reaching the pin at 31 ps). Every check is
# therefore timed again here with the derates, from a clocked delay of 0
# at each port, and the view keeps the larger value. The clock slew is
# taken at the end of 0 to 50 ps that is worse for the check: 0 ps for
# setup and the early clock-to-output, 50 ps for hold and the late one.
# The top adds its own uncertainty and applies its own 5% to the
# clock-to-output arc, so uncertainty is zeroed here and that derate is
# divided out.
set clock [get_clocks clk]
set period [get_property $clock period]
set_clock_uncertainty 0 $clock
unset_input_delay $data_inputs
set_input_delay 0 -clock $clock $data_inputs
unset_output_delay [all_outputs]
set_output_delay 0 -clock $clock [all_outputs]

proc port_slack {port side rf} {
  set slack [get_property $port slack_${side}_$rf]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    return ""
  }
  return $slack
}

set bounds [open $lib.bounds w]
set_input_transition 0 [get_ports clk]
set_input_transition 50 $data_inputs
foreach port $data_inputs {
  foreach rf {rise fall} {
    set slack [port_slack $port max $rf]
    if {$slack ne ""} {
      puts $bounds "setup [get_full_name $port] $rf [expr {$period - $slack}]"
    }
  }
}
set_input_transition 50 [get_ports clk]
set_input_transition 0 $data_inputs
foreach port $data_inputs {
  foreach rf {rise fall} {
    set slack [port_slack $port min $rf]
    if {$slack ne ""} {
      puts $bounds "hold [get_full_name $port] $rf [expr {-$slack}]"
    }
  }
}

# CLOCK-TO-OUTPUT
# write_timing_model keeps the latest arrival at each output, and
# evaluates the driver at the top's load alone, without the port's own
# wire or any load inside. Both make the arc early: on run 36 scan_out
# reached its loads up to 29 ps later flat than through the derated view,
# its driver sitting far from the pin behind a resistive wire. The fast
# view, which serves hold, moves its delays down by the gap between the
# earliest derated arrival (0 ps of clock slew) and the view's own, taken
# at the pin's own load, which leaves the load term early as well. The
# other views are timed again with every load that their tables index
# (total_output_net_capacitance) placed on the pin node, and each delay
# and transition is raised to what that gives. set_load cannot stand in
# for the load, because the timer takes the larger of it and the
# extracted net rather than the sum, so the load goes into a copy of the
# extraction, written beside the views and deleted again.
set_load 0 [all_outputs]
if {$corner eq "fast"} {
  set side min
  set_input_transition 0 [get_ports clk]
  set early {}
  foreach port [all_outputs] {
    foreach rf {rise fall} {
      dict set early [get_full_name $port] $rf [port_slack $port min $rf]
    }
  }
  unset_timing_derate
  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach rf {rise fall} {
      set latest [port_slack $port max $rf]
      set earliest [dict get $early $name $rf]
      if {$latest ne "" && $earliest ne ""} {
        puts $bounds "shift $name $rf [expr {$earliest / 0.95 - ($period - $latest)}]"
      }
    }
  }
} elseif {![file exists $spef]} {
  # Early views from a placed database have no extraction to load, so
  # their delays move up by the gap between the derated and the plain
  # latest arrival at the pin's own load instead.
  set side max
  set_input_transition 50 [get_ports clk]
  set late {}
  foreach port [all_outputs] {
    foreach rf {rise fall} {
      dict set late [get_full_name $port] $rf [port_slack $port max $rf]
    }
  }
  unset_timing_derate
  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach rf {rise fall} {
      set plain [port_slack $port max $rf]
      set derated [dict get $late $name $rf]
      if {$plain ne "" && $derated ne ""} {
        puts $bounds "shift $name $rf [expr {($period - $derated) / 1.05 - ($period - $plain)}]"
      }
    }
  }
} else {
  set side max
  set file [open $lib]
  set loads {}
  foreach {- index} [regexp -all -inline {index_1\("([^"]*)"\)} [read $file]] {
    lappend loads {*}[split [string map {" " ""} $index] ,]
  }
  close $file

  set output_names [lmap port [all_outputs] {get_full_name $port}]
  set file [open $spef]
  set lines {}
  set ports {}
  foreach line [split [read $file] \n] {
    if {[string match "*D_NET *" $line]} {
      set ports {}
    } elseif {[regexp {^\*P (\S+) O} $line -> node] && [string map {\\ ""} $node] in $output_names} {
      lappend ports $node
    }
    lappend lines $line
    if {$line eq "*CAP"} {
      foreach node $ports {
        lappend lines "0 $node @LOAD@"
      }
    }
  }
  close $file
  set loaded_spef [join $lines \n]
  unset lines
  regexp {\*C_UNIT\s+(\S+)\s+(\S+)} $loaded_spef -> unit_value unit_name
  set spef_unit [expr {$unit_value * [dict get {PF 1e-12 FF 1e-15} [string toupper $unit_name]]}]

  foreach load [lsort -real -unique $loads] {
    set copy $views/${level}_${corner}_loaded.spef
    set file [open $copy w]
    puts -nonewline $file [string map [list @LOAD@ [expr {$load * 1e-15 / $spef_unit}]] $loaded_spef]
    close $file
    read_spef $copy
    file delete $copy
    foreach port [all_outputs] {
      set name [get_full_name $port]
      foreach rf {rise fall} {
        set slack [port_slack $port max $rf]
        if {$slack ne ""} {
          puts $bounds "delay $name $rf $load [expr {($period - $slack) / 1.05}]"
          puts $bounds "transition $name $rf $load [get_property $port slew_max_$rf]"
        }
      }
    }
  }
}
close $bounds

puts [exec python3 $::env(SGE_ROOT)/flow/scripts/lib_max_transition.py $lib $lib.0ps 50 \
  --bounds $lib.bounds --side $side]
file delete $lib.0ps $lib.bounds

# The obstruction covers every routing layer, pins included, so each
# signal pin gets a window just wide enough for a wire on its track.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
  exec python3 $::env(SGE_ROOT)/flow/scripts/lef_pin_windows.py $views/$level.lef
}
puts "views of $level from $stage written for $corner"
