# PORT REGISTER BALANCE
# Port skew counts every register on a port path against their mean, and
# the tree builder balances only within each tree, so a leaf of the free
# tree can end late for its port registers (17 pass-through registers 70 ps
# after the mean in run 17, where placement estimates had them within
# 15 ps). Each leaf net whose port registers lag the port mean by more than
# the allowance has its buffer hung on an earlier net of the tree within
# max_distance um, tried in order of arrival and timed, and kept only if
# those registers end within the allowance. With estimate 0 the timer keeps
# the parasitics it has, extracted ones included, and re-estimates only the
# nets that a trial changes. Needs gates.tcl.
proc port_register_clocks {inputs outputs} {
  set pins {}
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    set cell [get_cells -of_objects $pin]
    if {[string match *DF* [get_property $cell ref_name]]} {
      lappend pins [get_pins [get_full_name $cell]/CLK]
    }
  }
  foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    set pin [get_pins -quiet [get_full_name $pin]]
    if {$pin eq "" || ![string match */CLK [get_full_name $pin]]} continue
    if {[string match *DF* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend pins $pin
    }
  }
  set unique [dict create]
  foreach pin $pins { dict set unique [get_full_name $pin] $pin }
  return [dict values $unique]
}

proc balance_port_leaves {root_net inputs outputs max_distance allowance {estimate 1} {tries 8}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set_propagated_clock [all_clocks]
  if {$estimate} {
    estimate_parasitics -placement
  }
  set port_pins [port_register_clocks $inputs $outputs]
  set port_mean [mean_arrival $port_pins]
  lassign [clock_loads $root_net] free_flops gates tree_buffers

  # Port registers by the net that clocks them.
  set leaves [dict create]
  foreach pin $port_pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    dict lappend leaves [[$iterm getNet] getName] $pin
  }

  set moved 0
  set old_nets {}
  set ::port_leaf_moves {}
  dict for {net_name pins} $leaves {
    set lag [expr {[mean_arrival $pins] - $port_mean}]
    if {$lag <= $allowance} continue
    set net [$block findNet $net_name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set leaf [$driver getInst]
    set input [$leaf findITerm A]
    set old_net [$input getNet]
    set input_arrival [get_property [get_pins [$leaf getName]/A] arrival_max_rise]
    lassign [$leaf getLocation] leaf_x leaf_y

    set candidates {}
    foreach buffer $tree_buffers {
      if {$buffer eq $leaf} continue
      lassign [$buffer getLocation] x y
      set distance [expr {(abs($x - $leaf_x) + abs($y - $leaf_y)) / double($dbu)}]
      set output [get_pins -quiet [$buffer getName]/Y]
      if {$distance > $max_distance || $output eq "" || [[$buffer findITerm Y] getNet] eq $old_net} continue
      set arrival [get_property $output arrival_max_rise]
      if {$arrival eq "" || $arrival >= $input_arrival} continue
      lappend candidates [list [expr {abs($arrival + $lag - $input_arrival)}] [[$buffer findITerm Y] getNet]]
    }

    set best ""
    set best_lag $lag
    foreach candidate [lrange [lsort -real -index 0 $candidates] 0 [expr {$tries - 1}]] {
      set trial [lindex $candidate 1]
      $input disconnect
      $input connect $trial
      if {$estimate} {
        estimate_parasitics -placement
      }
      set new_lag [expr {[mean_arrival $pins] - $port_mean}]
      if {abs($new_lag) <= $allowance && abs($new_lag) < abs($best_lag)} {
        set best $trial
        set best_lag $new_lag
      }
      $input disconnect
      if {$best ne ""} {
        $input connect $best
      } else {
        $input connect $old_net
      }
      if {$best ne "" && abs($best_lag) <= $allowance / 2.0} break
    }
    if {$best eq ""} {
      utl::info FLW 986 [format "%s: port registers %.1f ps late, no trial kept" $net_name $lag]
      continue
    }
    utl::info FLW 986 [format "%s: port registers %.1f ps late, hung on %s, now %.1f ps" \
      $net_name $lag [$best getName] $best_lag]
    lappend old_nets $old_net
    lappend ::port_leaf_moves [list $leaf $best]
    incr moved
  }
  foreach net $old_nets {
    remove_idle_clock_buffers $net
  }

  if {$estimate} {
    estimate_parasitics -placement
  }
  set lags {}
  foreach pin $port_pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} { lappend lags [expr {round($arrival - $port_mean)}] }
  }
  set lags [lsort -integer $lags]
  utl::info FLW 985 [format "%d leaf nets moved, port registers now %d to %d ps from their mean of %.1f ps" \
    $moved [lindex $lags 0] [lindex $lags end] $port_mean]
}
