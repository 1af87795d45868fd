# CLOCK BUFFER
# A buffer at x, y um on a new clock net, fed from input.
proc clock_buffer {name x y input {master BUFx12_ASAP7_75t_L}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set base $name
  set index 0
  while {[$block findInst $name] ne "NULL"} {
    set name ${base}_[incr index]
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block clknet_$name]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $output
}

# CLOCK TREE WALK
# Registers, clock gates and buffers below a net, down to the next gates.
proc clock_loads {net} {
  set flops {}
  set gates {}
  set buffers {}
  set stack [list $net]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend buffers $inst
          lappend stack $output
        }
      } elseif {[string match ICG* $master]} {
        lappend gates $inst
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend flops [get_pins [$inst getName]/CLK]
      }
    }
  }
  return [list $flops $gates $buffers]
}

proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$sum / max(1, $count)}]
}

# CLOCK GATE BALANCE
# The tree builder takes a clock gate's clock pin as a sink and builds the
# gated tree below it on its own, so gated registers come out later than
# the free ones by the gate and its tree. Each gate whose registers lag the
# free mean by more than the allowance is moved to a net of the free tree
# within max_distance um that leads the gate's pin, through a copy of that
# net's buffer placed beside the gate. Hung on the tree net itself, the gate
# sat at the far end of a large tree, and at global route its clock came
# 110 ps later than at placement.
# The gate's enable loses the same time, so the move is cut to what its
# setup slack gives beyond 20 ps.
# The copy drives one gate and is much faster than the buffer that it
# copies, so a move estimated from that buffer's arrival overshot by up to
# 60 ps (bank 7 went from 27 ps late to 32 ps early, beyond the port skew
# limit). Each move is therefore timed, the candidates are taken in order of
# estimate, and a move that lands outside the allowance is undone.
proc gated_lag {gate free_mean} {
  return [expr {[mean_arrival [lindex [clock_loads [[$gate findITerm GCLK] getNet]] 0]] - $free_mean}]
}

proc balance_clock_gates {root_net max_distance allowance {tries 8}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  lassign [clock_loads $root_net] free_flops gates tree_buffers
  set free_mean [mean_arrival $free_flops]

  set moved 0
  set old_nets {}
  foreach gate $gates {
    set gate_name [$gate getName]
    set lag [gated_lag $gate $free_mean]
    if {$lag < $allowance} {
      continue
    }
    set enable_slack [get_property [get_pins $gate_name/ENA] slack_max]
    set advance [expr {min($lag, max(0.0, $enable_slack - 20.0))}]
    if {$advance < 10.0} {
      continue
    }
    set pin_arrival [get_property [get_pins $gate_name/CLK] arrival_max_rise]
    set clock_pin [$gate findITerm CLK]
    set old_net [$clock_pin getNet]
    set target [expr {$pin_arrival - $advance}]
    lassign [$gate getLocation] gate_x gate_y

    set candidates {}
    foreach buffer $tree_buffers {
      lassign [$buffer getLocation] x y
      set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]
      set output [get_pins -quiet [$buffer getName]/Y]
      if {$distance > $max_distance || $output eq "" || [[$buffer findITerm Y] getNet] eq $old_net} {
        continue
      }
      set arrival [get_property $output arrival_max_rise]
      if {$arrival eq "" || $arrival >= $pin_arrival} {
        continue
      }
      lappend candidates [list [expr {abs($arrival + 0.3 * $distance - $target)}] $buffer]
    }

    # TRIAL MOVES
    # A move is kept when the registers end within the allowance of the free
    # mean and the gate gives up no more than its enable allows. Otherwise
    # the nearest to the free mean among the kept-worthy ones stays.
    regsub -all {[^A-Za-z0-9]} $gate_name _ stem
    set best ""
    set best_lag $lag
    foreach candidate [lrange [lsort -real -index 0 $candidates] 0 [expr {$tries - 1}]] {
      set buffer [lindex $candidate 1]
      set feed [clock_buffer clkbuf_feed_$stem [expr {$gate_x / double($dbu)}] [expr {$gate_y / double($dbu)}] \
        [[$buffer findITerm A] getNet] [[$buffer getMaster] getName]]
      $clock_pin disconnect
      $clock_pin connect $feed
      estimate_parasitics -placement
      set new_lag [gated_lag $gate $free_mean]
      set fits [expr {$new_lag >= -$allowance && $lag - $new_lag <= $advance + $allowance}]
      if {$fits && abs($new_lag) < abs($best_lag)} {
        if {$best ne ""} {
          remove_clock_buffer [lindex $best 0]
        }
        set best [list $feed $buffer]
        set best_lag $new_lag
      } else {
        $clock_pin disconnect
        remove_clock_buffer $feed
        if {$best ne ""} {
          $clock_pin connect [lindex $best 0]
        } else {
          $clock_pin connect $old_net
        }
      }
      if {$best ne "" && abs($best_lag) <= $allowance} {
        break
      }
    }

    if {$best eq ""} {
      utl::info FLW 980 [format "%s: registers %.1f ps late, no trial within %.0f um kept" \
        $gate_name $lag $max_distance]
      continue
    }
    utl::info FLW 980 [format "%s: registers %.1f ps late, enable slack %.1f ps, fed ahead of %s, now %.1f ps" \
      $gate_name $lag $enable_slack [[lindex $best 1] getName] $best_lag]
    lappend old_nets $old_net
    incr moved
  }

  # The candidates stay in place until every gate is done.
  foreach net $old_nets {
    remove_idle_clock_buffers $net
  }

  estimate_parasitics -placement
  set lags {}
  foreach gate $gates {
    lappend lags [expr {round([gated_lag $gate $free_mean])}]
  }
  if {![llength $lags]} {
    return
  }
  set lags [lsort -integer $lags]
  utl::info FLW 978 [format "%d of %d clock gates moved, gated registers now %d to %d ps from the free mean of %.1f ps" \
    $moved [llength $gates] [lindex $lags 0] [lindex $lags end] $free_mean]
}

proc remove_clock_buffer {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  odb::dbNet_destroy $net
}

# A tree buffer left without loads is removed, and so on up the tree.
proc remove_idle_clock_buffers {net} {
  while {[$net getITerms] ne ""} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return
    }
    set upstream [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upstream
  }
}

# MACRO CLOCK LEAD
# Each macro's clock pins move to a copy of the free tree's buffer within
# max_distance um whose arrival leads the free registers' mean by lead ps,
# placed beside the pins.
proc lead_macro_clocks {root_net macros lead max_distance} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  lassign [clock_loads $root_net] free_flops gates tree_buffers
  set target [expr {[mean_arrival $free_flops] - $lead}]

  foreach inst $macros {
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
        lappend pins $iterm
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
      }
    }
    if {![llength $pins]} continue
    set x [expr {$sum_x / [llength $pins]}]
    set y [expr {$sum_y / [llength $pins]}]

    set best ""
    set best_cost 0
    foreach buffer $tree_buffers {
      lassign [$buffer getLocation] bx by
      set distance [expr {(abs($bx - $x) + abs($by - $y)) / double($dbu)}]
      set output [get_pins -quiet [$buffer getName]/Y]
      if {$distance > $max_distance || $output eq ""} {
        continue
      }
      set arrival [get_property $output arrival_max_rise]
      if {$arrival eq ""} {
        continue
      }
      set cost [expr {abs($arrival + 0.3 * $distance - $target)}]
      if {$best eq "" || $cost < $best_cost} {
        set best $buffer
        set best_cost $cost
      }
    }
    if {$best eq ""} {
      utl::error FLW 981 "no clock buffer within $max_distance um of [$inst getName]"
    }
    regsub -all {[^A-Za-z0-9]} [$inst getName] _ stem
    set net [clock_buffer clkbuf_macro_$stem [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
      [[$best findITerm A] getNet] [[$best getMaster] getName]]
    foreach iterm $pins {
      set old_net [$iterm getNet]
      $iterm disconnect
      $iterm connect $net
      remove_idle_clock_buffers $old_net
    }
  }

  estimate_parasitics -placement
  set leads {}
  foreach inst $macros {
    regsub -all {[^A-Za-z0-9]} [$inst getName] _ stem
    set arrival [get_property [get_pins clkbuf_macro_$stem/Y] arrival_max_rise]
    lappend leads [expr {round($target + $lead - $arrival)}]
  }
  set leads [lsort -integer $leads]
  utl::info FLW 982 [format "%d macros clocked %d to %d ps ahead of the free mean" \
    [llength $macros] [lindex $leads 0] [lindex $leads end]]
}
