set level $::env(DESIGN_NAME)
set corner $::env(SGE_CORNER)
set views $::env(SGE_HANDOFF_VIEWS)
file mkdir $views
set started [clock seconds]

proc elapsed {step} {
  puts [format "handoff %s: %s after %d s, %.2f GB resident" $::corner $step \
    [expr {[clock seconds] - $::started}] [expr {[exec ps -o rss= -p [pid]] / 1048576.0}]]
}

# LIBRARIES
# One corner a session, as for the slice's views. The typical corner takes
# the slice's typical view, which the flow's macro list does not name.
switch $corner {
  slow { set libs $::env(SLOW_LIB_FILES) }
  fast { set libs $::env(FAST_LIB_FILES) }
  typical {
    set libs [concat $::env(TC_NLDM_LIB_FILES) [string map {_slow.lib _typical.lib} $::env(MACRO_SLOW_LIBS)]]
  }
  default { utl::error FLW 992 "unknown corner $corner" }
}
foreach lib $libs {
  if {![file exists $lib]} {
    utl::error FLW 993 "missing library $lib"
  }
  read_liberty $lib
}

# DATABASE AND PARASITICS
read_db $::env(SGE_HANDOFF_ODB)
set spef $::env(SGE_HANDOFF_SPEF)
elapsed "database read"

# RESOLVED CONSTRAINTS
# A mode's SDC read as sign-off reads it, after the parasitics and with the
# tree built, so that at_mean_arrival picks its reference register, and
# written out again. The register differs between corners, hence one file
# for each mode and corner, in the library's time unit.
if {[info exists ::env(SGE_HANDOFF_MODE)]} {
  set mode $::env(SGE_HANDOFF_MODE)
  read_spef $spef
  set ::clock_tree_built 1
  source $::env(SGE_ROOT)/constraints/$level/$mode.sdc
  set suffix [dict get {slow SS fast FF typical TT} $corner]
  file mkdir $views/sdc
  write_sdc -no_timestamp -digits 6 $views/sdc/${mode}_$suffix.sdc
  set file [open $views/sdc/${mode}_$suffix.sdc]
  set references [lsort -unique [regexp -all -inline {reference_pin \[get_pins \{[^\}]*\}\]} [read $file]]]
  close $file
  puts "handoff $corner: $mode written with [llength $references] reference pins: $references"
  elapsed "constraints of $mode"
  exit
}

# No driving cell on any input, the clock ports included, because
# write_timing_model would count the buffer's delay into every arc.
set sdc_mode flow
set sdc_no_driver 1
source $::env(SGE_ROOT)/constraints/$level/$level.sdc

read_spef $spef
set_propagated_clock [all_clocks]
elapsed "parasitics read"

# TIMING MODEL
# Setup values at 50 ps of input slew and hold values at 0 ps, with 50 ps
# as each data input's max_transition, as in the slice's views.
set lib $views/${level}_$corner.lib
set data_inputs [all_inputs -no_clocks]
set_input_transition 0 $data_inputs
write_timing_model -library_name ${level}_$corner $lib.0ps
elapsed "model at 0 ps"
set_input_transition 50 $data_inputs
write_timing_model -library_name ${level}_$corner $lib
elapsed "model at 50 ps"

# MODEL ARCS
# The clock and edge of every clocked arc, read back from the model.
set arcs {}
set file [open $lib]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set related ""
  } elseif {[regexp {related_pin\s*:\s*"([^"]+)"} $line -> related]} {
  } elseif {[regexp {timing_type\s*:\s*(\w+)} $line -> type]} {
    dict lappend arcs $pin [list $related $type]
  }
}
close $file
set clock_names [lmap clock [all_clocks] {get_full_name $clock}]
set clock_ports [get_ports [lmap clock [all_clocks] {get_full_name [lindex [get_property $clock sources] 0]}]]
set clocks {}
set edges_of {}
set unbounded {}
dict for {pin list} $arcs {
  foreach arc $list {
    lassign $arc related type
    if {$type in {combinational max_clock_tree_path min_clock_tree_path}} {
      lappend unbounded "$pin $type from $related"
    } elseif {$type ni {setup_rising hold_rising setup_falling rising_edge falling_edge}} {
      utl::error FLW 994 "$pin has a $type arc, which the OCV bounds do not cover"
    } elseif {$related ni $clock_names} {
      utl::error FLW 995 "$pin has a $type arc from $related, which is no clock"
    } else {
      dict set clocks $pin $related
      dict set edges_of $pin $type 1
    }
  }
}

# OCV BOUNDS
# write_timing_model sets the SDC's derates aside and times the clock from
# an ideal edge at the port, so every check is timed again here as
# abstract.tcl does for the slice: with the derates, a clocked delay of 0
# at each port, no uncertainty and no path exceptions, keeping the larger
# value. The clock slew is 0 ps for setup and the early clock-to-output,
# 50 ps for hold and the late one. The top's exceptions go because a
# model carries none (scan_en keeps its full path, as the SDC's
# multicycle cannot be written into an arc). The parent applies its own
# 5% to the clock-to-output arc, so that derate is divided out.
# A tck port launched on the falling edge meets the rising one half a
# period later, which separates the two checks of trst_n, and tdo is
# launched on the falling edge.
set exceptions $views/${level}_${corner}_exceptions.sdc
write_sdc -no_timestamp $exceptions
set file [open $exceptions]
set text [read $file]
close $file
file delete $exceptions
set command ""
foreach line [split $text \n] {
  append command $line \n
  if {![info complete $command]} {
    continue
  }
  if {[regexp {^\s*set_(false_path|multicycle_path|max_delay|min_delay)\s} $command]} {
    set words [uplevel #0 [list subst [regsub -all {\\\n} [string trim $command] " "]]]
    # A path delay is taken out only with its own side named.
    set options [dict get {false_path {} multicycle_path {} max_delay -setup min_delay -hold} \
      [string range [lindex $words 0] 4 end]]
    for {set index 1} {$index < [llength $words]} {incr index} {
      set word [lindex $words $index]
      if {$word in {-setup -hold -rise -fall}} {
        lappend options $word
      } elseif {$word in {-from -to -through}} {
        lappend options $word [lindex $words [incr index]]
      }
    }
    unset_path_exceptions {*}$options
    puts "handoff $corner: removed [lindex $words 0] [lmap word $options {
      expr {[string match -* $word] ? $word : [lmap object $word {get_full_name $object}]}
    }]"
  }
  set command ""
}

foreach clock [all_clocks] {
  set_clock_uncertainty 0 $clock
}
unset_input_delay $data_inputs
unset_output_delay [all_outputs]
set_load 0 [all_outputs]

proc port_slack {port side rf} {
  set slack [get_property $port slack_${side}_$rf]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    return ""
  }
  return $slack
}

proc period_of {name} {
  return [get_property [get_clocks $::clock_of($name)] period]
}

proc launch_inputs {edge} {
  foreach port $::data_inputs {
    set name [get_full_name $port]
    if {[info exists ::clock_of($name)]} {
      unset_input_delay $port
      if {$edge eq "fall"} {
        set_input_delay 0 -clock $::clock_of($name) -clock_fall $port
      } else {
        set_input_delay 0 -clock $::clock_of($name) $port
      }
    }
  }
}
array set clock_of $clocks

set bounds [open $lib.bounds w]
set falling {}
set_input_transition 0 $clock_ports
set_input_transition 50 $data_inputs
launch_inputs rise
foreach port $data_inputs {
  set name [get_full_name $port]
  if {![info exists clock_of($name)]} {
    continue
  }
  set types [dict get $edges_of $name]
  foreach rf {rise fall} {
    set slack [port_slack $port max $rf]
    if {$slack eq ""} {
      continue
    }
    if {[dict exists $types setup_falling]} {
      dict set falling setup $name $rf [expr {[period_of $name] / 2 - $slack}]
    } elseif {[dict exists $types setup_rising]} {
      puts $bounds "setup $name $rf [expr {[period_of $name] - $slack}]"
    }
  }
}
launch_inputs fall
foreach port $data_inputs {
  set name [get_full_name $port]
  if {[info exists clock_of($name)] && [dict exists $edges_of $name setup_falling]} {
    foreach rf {rise fall} {
      set slack [port_slack $port max $rf]
      if {$slack ne ""} {
        puts $bounds "setup $name $rf [expr {[period_of $name] / 2 - $slack}]"
      }
    }
  }
}
elapsed "setup bounds"

set_input_transition 50 $clock_ports
set_input_transition 0 $data_inputs
launch_inputs rise
foreach port $data_inputs {
  set name [get_full_name $port]
  if {[info exists clock_of($name)]} {
    foreach rf {rise fall} {
      set slack [port_slack $port min $rf]
      if {$slack ne ""} {
        puts $bounds "hold $name $rf [expr {-$slack}]"
      }
    }
  }
}
elapsed "hold bounds"

# CLOCK-TO-OUTPUT
# As in abstract.tcl: the fast view's delays move down by the gap between
# the earliest derated arrival and the view's own, and the other views are
# timed again with each load of their tables on the pin node, in a copy
# of the extraction. Input delays are left off here, so that the paths
# from rst_n and test_mode through the handshake outputs do not count.
unset_input_delay $data_inputs
set outputs {}
foreach port [all_outputs] {
  set name [get_full_name $port]
  if {![info exists clock_of($name)]} {
    continue
  }
  lappend outputs $port
  set offset($name) [expr {[dict exists $edges_of $name falling_edge] ? [period_of $name] / 2 : 0}]
  set_output_delay 0 -clock $clock_of($name) $port
}

proc output_bound {bounds name kind rf args} {
  if {$::offset($name) > 0} {
    dict set ::falling $kind $name $rf {*}$args
  } else {
    puts $bounds "$kind $name $rf [join $args]"
  }
}

if {$corner eq "fast"} {
  set side min
  set_input_transition 0 $clock_ports
  set early {}
  foreach port $outputs {
    foreach rf {rise fall} {
      dict set early [get_full_name $port] $rf [port_slack $port min $rf]
    }
  }
  unset_timing_derate
  foreach port $outputs {
    set name [get_full_name $port]
    foreach rf {rise fall} {
      set latest [port_slack $port max $rf]
      set earliest [dict get $early $name $rf]
      if {$latest ne "" && $earliest ne ""} {
        set first [expr {$earliest - $offset($name)}]
        set last [expr {[period_of $name] - $offset($name) - $latest}]
        output_bound $bounds $name shift $rf [expr {$first / 0.95 - $last}]
      }
    }
  }
  elapsed "early clock-to-output bounds"
} else {
  set side max
  set file [open $lib]
  set loads {}
  foreach {- index} [regexp -all -inline {index_1\("([^"]*)"\)} [read $file]] {
    lappend loads {*}[split [string map {" " ""} $index] ,]
  }
  close $file

  # The copy is streamed through a template, since the top's extraction
  # takes about 4 million lines.
  set output_names [lmap port $outputs {get_full_name $port}]
  set input [open $spef]
  set template $views/${level}_${corner}_loaded.spef.in
  set output [open $template w]
  set ports {}
  while {[gets $input line] >= 0} {
    if {[string match "*D_NET *" $line]} {
      set ports {}
    } elseif {[regexp {^\*P (\S+) O} $line -> node] && [string map {\\ ""} $node] in $output_names} {
      lappend ports $node
    } elseif {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> unit_value unit_name]} {
      set spef_unit [expr {$unit_value * [dict get {PF 1e-12 FF 1e-15} [string toupper $unit_name]]}]
    }
    puts $output $line
    if {$line eq "*CAP"} {
      foreach node $ports {
        puts $output "0 $node @LOAD@"
      }
    }
  }
  close $input
  close $output
  set file [open $template]
  set loaded_spef [read $file]
  close $file
  file delete $template

  set_input_transition 50 $clock_ports
  foreach load [lmap load [lsort -real -unique $loads] {format %.2f $load}] {
    set copy $views/${level}_${corner}_loaded.spef
    set file [open $copy w]
    puts -nonewline $file [string map [list @LOAD@ [expr {$load * 1e-15 / $spef_unit}]] $loaded_spef]
    close $file
    read_spef $copy
    file delete $copy
    foreach port $outputs {
      set name [get_full_name $port]
      foreach rf {rise fall} {
        set slack [port_slack $port max $rf]
        if {$slack ne ""} {
          set delay [expr {([period_of $name] - $offset($name) - $slack) / 1.05}]
          output_bound $bounds $name delay $rf $load $delay
          output_bound $bounds $name transition $rf $load [get_property $port slew_max_$rf]
        }
      }
    }
    elapsed "clock-to-output bounds at $load fF"
  }
  unset loaded_spef
}
close $bounds

puts [exec python3 $::env(SGE_ROOT)/flow/scripts/lib_max_transition.py $lib $lib.0ps 50 \
  --bounds $lib.bounds --side $side]
file delete $lib.0ps $lib.bounds

# FALLING EDGES
# lib_max_transition.py bounds the rising-edge arcs alone. The falling
# ones (trst_n's recovery at the falling tck edge, tdo) are bounded here in
# the same way, and a value left without a bound stops the session.
set file [open $lib]
set lines [split [read $file] \n]
close $file
set pin ""
set type ""
set table ""
set loads {}
set changed 0
set bounded 0
set tables {rise_constraint {setup rise} fall_constraint {setup fall} cell_rise {delay rise}
  cell_fall {delay fall} rise_transition {transition rise} fall_transition {transition fall}}
for {set number 0} {$number < [llength $lines]} {incr number} {
  set line [lindex $lines $number]
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set type ""
  } elseif {[regexp {timing_type\s*:\s*(\w+)} $line -> type]} {
  } elseif {[regexp {^\s*(\w+)\s*\(} $line -> group] && [dict exists $tables $group]} {
    set table [dict get $tables $group]
    set loads {}
  } elseif {[regexp {index_1\("([^"]*)"\)} $line -> index]} {
    set loads [lmap load [split [string map {" " ""} $index] ,] {format %.2f $load}]
  } elseif {$type in {setup_falling falling_edge} && [regexp {^(\s*values\(")([^"]*)("\).*)$} $line -> head list tail]} {
    lassign $table quantity rf
    set values [split $list ,]
    if {$type eq "setup_falling"} {
      if {![dict exists $falling setup $pin $rf]} {
        utl::error FLW 996 "no falling-edge setup bound for $pin $rf"
      }
      set values [lmap value $values {expr {max($value, [dict get $falling setup $pin $rf])}}]
    } elseif {$side eq "min"} {
      if {![dict exists $falling shift $pin $rf]} {
        utl::error FLW 997 "no falling-edge clock-to-output bound for $pin $rf"
      }
      if {$quantity eq "delay"} {
        set values [lmap value $values {expr {$value + min([dict get $falling shift $pin $rf], 0.0)}}]
      }
    } else {
      set index 0
      foreach load $loads {
        if {![dict exists $falling $quantity $pin $rf $load]} {
          utl::error FLW 998 "no falling-edge $quantity bound for $pin $rf at $load fF"
        }
        lset values $index [expr {max([lindex $values $index], [dict get $falling $quantity $pin $rf $load])}]
        incr index
      }
    }
    set new "$head[join [lmap value $values {format %.5f $value}] ,]$tail"
    if {$new ne $line} {
      incr changed
    }
    lset lines $number $new
    incr bounded
  }
}
set file [open $lib w]
puts -nonewline $file [join $lines \n]
close $file
puts "handoff $corner: $bounded falling-edge tables bounded, $changed of them changed"
puts "handoff $corner: [llength $unbounded] arcs without OCV bounds: [join $unbounded {, }]"
elapsed "OCV bounds"

# ABSTRACT
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
  exec python3 $::env(SGE_ROOT)/flow/scripts/lef_pin_windows.py $views/$level.lef
  elapsed "abstract"
}
puts "views of $level written for $corner"
