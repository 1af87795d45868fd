# Two repairs that the stock steps leave undone, for the tree stage
# (cts.tcl) and the ECO (eco.tcl). Each returns how many cells it added or
# changed; the caller legalizes.

# TCK LEAVES
# The stock builder clustered the tck registers of u_tap along the band, so
# one leaf of run 31 runs 76 um from its BUFx12 and ten clock pins reach
# 76 ps of slew at TT, against 60. A leaf's registers more than limit um
# from their buffer are taken off it, in groups that each span at most
# limit um (taken west to east), and each group gets a BUFx12 of its own at
# its centre. The clk tree is left as built, since cts_pre.tcl already
# bounds its leaves. The builder's dummy loads stay on their leaf.
#
# On run 48 the far registers of one leaf were the fail bits' first
# stages, placed beside their sources along the spine lanes from x 140 to
# 401 um; as one group they had one BUFx12 at their centre, and five clock
# pins came to 175.9 ps at TT. A group more than twice the limit from the
# leaf is fed from a BUFx12 beside the leaf's buffer, so that the long wire
# no longer loads the near registers (on run 38 a 111 um wire left the near
# register u_tap/dr[17] at 67.5 ps at SS), through repeaters at most 100 um
# apart (run 48's single 212 um wire gave 320 ps at the far buffer). A
# group hangs on the nearest point of the chains already built for the
# leaf, so the groups along one lane share one chain.
proc split_far_tck_leaves {limit} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set far_limit [expr {$limit * $dbu}]
  set step_limit [expr {100.0 * $dbu}]
  set split 0
  set tck_pins [all_registers -clock [get_clocks tck] -clock_pins]
  foreach net [get_nets -of_objects $tck_pins] {
    set db_net [sta::sta_to_db_net $net]
    set driver ""
    set far {}
    foreach iterm [$db_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set dx0 [[$driver getBBox] xMin]
    set dy0 [[$driver getBBox] yMin]
    foreach pin [get_pins -of_objects $net -filter "direction==input"] {
      if {[lsearch -exact $tck_pins $pin] < 0} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        utl::error FLW 964 "no location for [get_full_name $pin]"
      }
      if {abs($x - $dx0) + abs($y - $dy0) > $far_limit} {
        lappend far [list $pin $x $y]
      }
    }
    if {[llength $far] == 0} {
      continue
    }

    # Groups, west to east: a register joins the open group while it lies
    # within limit um of the group's first register.
    set groups {}
    set group {}
    foreach entry [lsort -integer -index 1 $far] {
      lassign $entry pin x y
      if {[llength $group]} {
        lassign [lindex $group 0] first_pin x0 y0
        if {abs($x - $x0) + abs($y - $y0) > $far_limit} {
          lappend groups $group
          set group {}
        }
      }
      lappend group $entry
    }
    lappend groups $group
    set ordered {}
    foreach group $groups {
      set sum_x 0
      set sum_y 0
      foreach entry $group {
        lassign $entry pin x y
        incr sum_x $x
        incr sum_y $y
      }
      set cx [expr {$sum_x / [llength $group]}]
      set cy [expr {$sum_y / [llength $group]}]
      lappend ordered [list [expr {abs($cx - $dx0) + abs($cy - $dy0)}] $cx $cy $group]
    }

    # Feeds: the leaf's net, then the near buffer's and each repeater's.
    set stem [string map {/ _} [get_full_name $net]]
    set feeds [list [list leaf $db_net $dx0 $dy0]]
    set near_net ""
    set index 0
    foreach item [lsort -real -index 0 $ordered] {
      lassign $item distance cx cy group
      set pins {}
      foreach entry $group {
        lappend pins [lindex $entry 0]
      }
      set name ${stem}_far$index
      incr index
      set buffer [insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $pins \
        -location [list [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}]] \
        -buffer_name clkbuf_$name -net_name $name]
      set buffer [sta::sta_to_db_inst $buffer]
      [[$buffer findITerm Y] getNet] setSigType CLOCK
      utl::info FLW 965 "[get_full_name $net] gives [llength $pins] far registers to [$buffer getName]"
      incr split

      set best ""
      set best_distance 0
      foreach feed $feeds {
        lassign $feed kind feed_net fx fy
        set d [expr {abs($cx - $fx) + abs($cy - $fy)}]
        if {$best eq "" || $d < $best_distance} {
          set best $feed
          set best_distance $d
        }
      }
      lassign $best kind feed_net fx fy
      if {$kind eq "leaf" && $best_distance <= 2 * $far_limit} {
        continue
      }
      if {$kind eq "leaf"} {
        if {$near_net eq ""} {
          set near [insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins [$buffer getName]/A] \
            -location [list [expr {$dx0 / double($dbu)}] [expr {$dy0 / double($dbu)}]] \
            -buffer_name clkbuf_${stem}_near -net_name ${stem}_near]
          set near [sta::sta_to_db_inst $near]
          set near_net [[$near findITerm Y] getNet]
          $near_net setSigType CLOCK
          lappend feeds [list near $near_net $dx0 $dy0]
          utl::info FLW 958 "[$buffer getName] fed from [$near getName] beside the leaf's buffer"
          incr split
        } else {
          set input [$buffer findITerm A]
          $input disconnect
          $input connect $near_net
        }
      } else {
        set input [$buffer findITerm A]
        $input disconnect
        $input connect $feed_net
      }
      set steps [expr {int(ceil($best_distance / $step_limit))}]
      set current $buffer
      for {set s 1} {$s < $steps} {incr s} {
        set rx [expr {($cx + ($fx - $cx) * $s / double($steps)) / $dbu}]
        set ry [expr {($cy + ($fy - $cy) * $s / double($steps)) / $dbu}]
        set repeater [insert_buffer -buffer_cell BUFx12_ASAP7_75t_L \
          -load_pins [get_pins [$current getName]/A] -location [list $rx $ry] \
          -buffer_name clkbuf_${name}_rep$s -net_name ${name}_rep$s]
        set repeater [sta::sta_to_db_inst $repeater]
        set repeater_net [[$repeater findITerm Y] getNet]
        $repeater_net setSigType CLOCK
        lassign [$repeater getLocation] lx ly
        lappend feeds [list repeater $repeater_net $lx $ly]
        set current $repeater
        incr split
      }
      if {$steps > 1} {
        utl::info FLW 959 [format "%s fed through %d repeaters over %.1f um" [$buffer getName] \
          [expr {$steps - 1}] [expr {$best_distance / double($dbu)}]]
      }
    }
  }
  utl::info FLW 966 "$split tck buffers added"
  return $split
}

# OUTPUT PORT BUFFERS
# repair_design leaves the output port buffers alone, and on run 31 the
# BUFx2 buffers of lnk_req_data sat by their registers, 130 um from the
# pins, at up to 385 ps at SS. A BUFx2 or BUFx3 port buffer more than limit
# um from its pin is made a BUFx4f.
proc size_far_port_buffers {limit} {
  set block [ord::get_db_block]
  set far_limit [expr {$limit * [$block getDbUnitsPerMicron]}]
  set strong [lindex [get_lib_cells */BUFx4f_ASAP7_75t_R] 0]
  set resized 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
      continue
    }
    lassign [$bterm getFirstPinLocation] found px py
    if {!$found} {
      utl::error FLW 967 "no pin location for [$bterm getName]"
    }
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isOutputSignal] || ![regexp {^BUFx(2|3)_} $master]} {
        continue
      }
      set ix [[$inst getBBox] xMin]
      set iy [[$inst getBBox] yMin]
      if {abs($px - $ix) + abs($py - $iy) > $far_limit} {
        replace_cell [get_cells [$inst getName]] $strong
        incr resized
      }
    }
  }
  utl::info FLW 968 "$resized output port buffers made BUFx4f"
  return $resized
}
