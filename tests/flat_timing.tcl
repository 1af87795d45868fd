# One mode at one corner of the engine timed flat, in sta. run_flat_timing.sh
# sets FLAT_MODE, FLAT_CORNER, FLAT_SIDE (setup or hold), FLAT_LIBS (a file
# of Liberty paths), FLAT_SDC, FLAT_TOP_NETLIST, FLAT_SLICE_NETLIST, FLAT_TOP_SPEF and
# FLAT_SLICE_SPEF. With FLAT_VIEW, a slice Liberty view, the top is timed with
# that view in place of the slice's netlist, as sign-off times it.
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set side $::env(FLAT_SIDE)
set path_delay [expr {$side eq "setup" ? "max" : "min"}]
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
set view [expr {[info exists ::env(FLAT_VIEW)] ? $::env(FLAT_VIEW) : ""}]

# DESIGN
set file [open $::env(FLAT_LIBS)]
set libraries [split [string trim [read $file]] \n]
close $file
foreach library $libraries {
  read_liberty $library
}
if {$view ne ""} {
  read_liberty $view
} else {
  read_verilog $::env(FLAT_SLICE_NETLIST)
}
read_verilog $::env(FLAT_TOP_NETLIST)
link_design sge_top

# PARASITICS
# Each slice copy gets the slice's own extraction under its instance path.
read_spef $::env(FLAT_TOP_SPEF)
if {$view eq ""} {
  foreach slice $slices {
    read_spef -path $slice $::env(FLAT_SLICE_SPEF)
  }
}

# A driver without parasitics counts only where its net has loads: the tree's
# dummy loads drive nothing.
set unannotated 0
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    incr unannotated
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr unannotated
  }
}
puts "ANNOTATION $unannotated drivers with loads and no parasitics"

# CONSTRAINTS
# The top's SDC for the mode, read as sign-off reads it, after the tree.
set ::clock_tree_built 1
source $::env(FLAT_SDC)

# SLACK
set worst [sta::time_sta_ui [sta::worst_slack_cmd $path_delay]]
set failing [find_timing_paths -path_delay $path_delay -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max 0]
puts [format "SLACK %s %s %s %.1f %d" $mode $corner $side $worst [llength $failing]]

# SLICE PINS
# The timing at every slice pin, which run_flat_timing.sh compares between
# this session and the one with the views. An input is measured at the
# driver of its net: the worst slack through the pin, and the arrival at
# the driver, so that a difference in the launch drops out (the port
# budgets take the mean clock arrival over the registers that a session
# sees). An output is measured by the arrival at each of its loads. Pins
# that another slice or a top port drives or loads are counted, not
# compared, and unconnected ones (the views' supply pins) are left out.
proc pin_time {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return none
  }
  return [format %.2f $value]
}

proc slice_of {name} {
  global slices
  set instance [lindex [split $name /] 0]
  return [expr {$instance in $slices ? $instance : ""}]
}

foreach slice $slices {
  foreach pin [get_pins $slice/*] {
    set name [get_full_name $pin]
    set direction [get_property $pin direction]
    if {$direction ni {input output}} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} {
      continue
    }
    set others [get_pins -of_objects $net]
    if {[llength [get_ports -quiet -of_objects $net]]} {
      puts "PIN $name port"
      continue
    }
    if {$direction eq "input"} {
      if {$name eq "$slice/clk"} {
        continue
      }
      set drivers [lsearch -all -inline -not -exact [lmap other $others {
        expr {[get_property $other direction] eq "output" ? [get_full_name $other] : ""}
      }] {}]
      if {[llength $drivers] != 1 || [slice_of [lindex $drivers 0]] ne ""} {
        puts "PIN $name slice"
        continue
      }
      set driver [get_pins [lindex $drivers 0]]
      set loads {}
      foreach edge [get_timing_edges -from $driver] {
        set load [get_property $edge to_pin]
        if {[string match $slice/* [get_full_name $load]]} {
          lappend loads $load
        }
      }
      foreach rf {rise fall} {
        set slack none
        foreach load $loads {
          set value [pin_time $load slack_${path_delay}_$rf]
          if {$value ne "none" && ($slack eq "none" || $value < $slack)} {
            set slack $value
          }
        }
        puts "PIN $name input $rf $slack [pin_time $driver arrival_${path_delay}_$rf] [llength $loads]"
      }
    } else {
      foreach other $others {
        set load [get_full_name $other]
        if {$load eq $name || [get_property $other direction] ne "input"} {
          continue
        }
        if {[slice_of $load] ne ""} {
          puts "PIN $name slice"
          continue
        }
        foreach rf {rise fall} {
          puts "PIN $name output $rf [pin_time $other arrival_${path_delay}_$rf] $load"
        }
      }
    }
  }
  if {$view ne ""} {
    set clock_pin [get_pins $slice/clk]
    puts [format "CLOCK %s %s %s" [get_full_name $clock_pin] [pin_time $clock_pin slew_max_rise] \
      [pin_time $clock_pin slew_min_rise]]
  }
}

if {$view ne ""} {
  puts "DONE $mode $corner $side"
  exit
}

# BOUNDARY
# The ten worst paths that enter or leave a slice, by their hierarchical pins.
set boundary [get_pins [lmap slice $slices {string cat $slice /*}]]
set crossing [find_timing_paths -path_delay $path_delay -through $boundary -group_path_count 10 \
  -endpoint_path_count 1 -sort_by_slack]
foreach end $crossing {
  set from [get_full_name [get_property $end startpoint]]
  set to [get_full_name [get_property $end endpoint]]
  puts [format "BOUNDARY %s %s %s %.1f %s %s" $mode $corner $side [get_property $end slack] $from $to]
}
if {![llength $crossing]} {
  puts "BOUNDARY $mode $corner $side none"
}

# Unclocked and unconstrained points, for the record.
check_setup -verbose

puts "DONE $mode $corner $side"
