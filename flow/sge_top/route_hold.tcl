set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# HOLD CELLS ON FAILING SETUP PATHS
# Global routing's hold repair works to a 25 ps margin and may put its
# cells on a net's shared part, ahead of a setup-critical load. On run 41
# it put three BUFx2 on the sts_ready paths into u_cmd, and the worst of
# them read -75.5 ps of setup. A hold cell on a path that fails setup is
# removed here when every path behind it keeps the margin below without
# its delay at the fast corner, and the endpoint step further down then
# gives each register input still short of that margin cells of its own.
# The paths are read before any cell is removed, since a removal frees them.
set hold_margin 10.0
set hold_cells {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max 0 -sort_by_slack] {
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {[regexp {(^|/)hold[0-9]+$} $name] && [lsearch -exact $hold_cells $name] < 0} {
      lappend hold_cells $name
    }
  }
}
set removed 0
detailed_placement
global_route -start_incremental
foreach name $hold_cells {
  set input [get_pins $name/A]
  set output [get_pins $name/Y]
  set delay [expr {min([get_property $output arrival_min_rise] - [get_property $input arrival_min_rise],
                       [get_property $output arrival_min_fall] - [get_property $input arrival_min_fall])}]
  set hold [get_property $output slack_min]
  if {$hold - $delay < $hold_margin} {
    continue
  }
  remove_buffers [get_cells $name]
  incr removed
  utl::info FLW 957 [format "hold: %s removed, %.1f ps of hold behind it, %.1f ps through it" $name $hold $delay]
}
global_route -end_incremental
estimate_parasitics -global_routing
utl::info FLW 956 "hold: $removed cells removed from [llength $hold_cells] on failing setup paths"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# SLEW AFTER THE TIMING REPAIR
# Global routing's setup repair follows its slew repair and removes
# buffers. On run 38 it left u_link/_1691_/A at 357.7 ps at SS on global
# routing's wires, behind 94 um from a BUFx2, and that pin read 344.7 ps
# at sign-off, the worst of its three slew pins. The slew repair runs once
# more here, at the margin of the global routing stage. This session has no
# dont-use list of its own, and without one the repair put HB1xp67 delay
# cells in front of 85 slice pins.
set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental
repair_design -slew_margin 35
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_check_types -max_slew -violators -digits 1

# HOLD AT THE ENDPOINT
# Global routing's hold repair places its buffers where it can keep setup,
# and on a net that also feeds a setup-critical load it may stop short. On
# run 37 cmd_data[17] reached u_cmd/push_data[17] through two hold buffers
# that it shares with an OR5 of the command decode, and the repair left the
# register at -16.1 ps at FF. Each register input still short of the hold
# margin gets buffers of its own between that split and the pin, as many
# as the miss needs, where its setup has room for them. The new nets are
# routed globally here, so detailed routing takes them with the rest.
set buffer_delay 12.0
set buffer_setup 30.0
set buffer_cell BUFx2_ASAP7_75t_R

# The path ends are read before any slack query, which starts a new search
# and frees them.
set misses {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
    -slack_max $hold_margin -sort_by_slack] {
  lappend misses [list [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
}

set endpoints {}
foreach miss $misses {
  lassign $miss pin_name hold
  set pin [get_pins -quiet $pin_name]
  if {$pin eq "" || ![regexp {/(D|SI)$} $pin_name]
      || ![string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set count [expr {int(ceil(($hold_margin - $hold) / $buffer_delay))}]
  set setup [get_property $pin slack_max]
  while {$count > 0 && $setup - $count * $buffer_setup < $hold_margin} {
    incr count -1
  }
  if {$count == 0} {
    utl::warn FLW 995 [format "hold: %s at %.1f ps, no setup room (%.1f ps)" $pin_name $hold $setup]
    continue
  }
  lappend endpoints [list $pin_name $count $hold]
}

# insert_buffer legalizes each new buffer with the detailed placer, which
# has been set up above (it stops on SIGFPE otherwise).
if {[llength $endpoints]} {
  global_route -start_incremental
  set inserted 0
  foreach endpoint $endpoints {
    lassign $endpoint pin_name count hold
    for {set k 0} {$k < $count} {incr k} {
      incr inserted
      insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $pin_name] \
        -buffer_name hold_end$inserted -net_name hold_end_net$inserted
    }
    utl::info FLW 996 [format "hold: %s at %.1f ps, %d buffers" $pin_name $hold $count]
  }
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}
utl::info FLW 997 "hold: [llength $endpoints] register inputs given buffers of their own"
report_worst_slack -min -digits 1
