set block [ord::get_db_block]

source $::env(SGE_ROOT)/flow/scan/stitch.tcl

# SCAN ORDER BY CLOCK BRANCH
# A chain cut by location alone hops between the free clock tree and the
# 32 gated ones, and each hop is a shift path between two branches that the
# tree does not balance: the last tree left 10,821 hold misses, most of them
# on scan inputs. Each chain is stitched again with the flops of one clock
# net kept together, in the order in which the location walk first meets
# that net, so that only the hops between groups cross branches.
#
# The location walk bands rows by their distance from the chain's head, and
# the top's heads (the slices' scan outputs) stand in the middle of the
# engine's height, so one band held two rows far apart. Within a clock
# group the direction, set by a band's parity, also sent the walk back
# across its stripe where the group skipped a band. On run 36 such hops
# left SDFHx1 outputs of lnk_req_data and f_data driving up to 96 um of
# wire, and 20 of the 36 pins over the slew limit at SS were on those
# nets. Within each clock group the flops are therefore walked again in
# 6 um bands, and each band and each group starts at the end nearest the
# flop before it.
#
# All eight scan_out ports sit at the west end of the south edge. Chain 7
# covers the east end of the engine, and its last flop reached its port
# through 14 repeaters (-0.8 ps against the port budget on run 36). Each
# chain now ends on the free flop nearest its port, taken out of whichever
# chain held it, so the long hop is a register-to-register shift path.
set row [expr {round(6.0 * [$block getDbUnitsPerMicron])}]
set walks [dict create]
foreach tail_name $::env(SGE_SCAN_TAILS) {
  set tail [$block findBTerm $tail_name]
  set net [$tail getNet]
  set walk {}
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match SDFH* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set flop [$driver getInst]
    set walk [linsert $walk 0 $flop]
    set net [[$flop findITerm SI] getNet]
  }
  dict set walks $tail_name [list $net $walk]
}

set last_flops [dict create]
foreach tail_name $::env(SGE_SCAN_TAILS) {
  set box [[$block findBTerm $tail_name] getBBox]
  set best ""
  foreach other [dict keys $walks] {
    foreach flop [lindex [dict get $walks $other] 1] {
      lassign [$flop getLocation] x y
      set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
      if {$best eq "" || $distance < $best_distance} {
        set best $flop
        set best_chain $other
        set best_distance $distance
      }
    }
  }
  lassign [dict get $walks $best_chain] head_net walk
  set walk [lsearch -all -inline -not -exact $walk $best]
  dict set walks $best_chain [list $head_net $walk]
  dict set last_flops $tail_name $best
}

foreach tail_name $::env(SGE_SCAN_TAILS) {
  lassign [dict get $walks $tail_name] head_net walk
  set groups [dict create]
  foreach flop $walk {
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
  }

  set order {}
  set previous {}
  foreach flops [dict values $groups] {
    set bands [dict create]
    foreach flop $flops {
      lassign [$flop getLocation] x y
      dict lappend bands [expr {$y / $row}] [list $x $y $flop]
    }
    set band_order [lsort -integer -decreasing [dict keys $bands]]
    if {[llength $previous] && abs([lindex $band_order end] * $row - [lindex $previous 1]) < abs([lindex $band_order 0] * $row - [lindex $previous 1])} {
      set band_order [lreverse $band_order]
    }
    foreach band $band_order {
      set line [lsort -integer -index 0 [dict get $bands $band]]
      if {[llength $previous] && abs([lindex $line end 0] - [lindex $previous 0]) < abs([lindex $line 0 0] - [lindex $previous 0])} {
        set line [lreverse $line]
      }
      foreach entry $line {
        lappend order [lindex $entry 2]
      }
      set previous [lrange [lindex $line end] 0 1]
    }
  }
  lappend order [dict get $last_flops $tail_name]

  set net $head_net
  foreach flop $order {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$flop findITerm QN] getNet]
  }
  set tail [$block findBTerm $tail_name]
  $tail disconnect
  $tail connect $net
  utl::info FLW 961 "scan: $tail_name, [llength $order] flops in [dict size $groups] clock groups, last [[dict get $last_flops $tail_name] getName]"
}

# SCAN OUTPUT BUFFERS
# The chains are stitched after the ports were buffered, so each scan_out
# port is left on its last flop's output, and the final repair buffered
# only some of them. Each port gets a buffer of its own. The port's net is
# kept, so that the later repairs cannot take the buffer out; kept on the
# buffer itself, it stopped repair_design from buffering the flop's net.
# The stitching edits the netlist behind the estimator's back, so the
# parasitics are estimated again first, or insert_buffer stops on EST-0104.
estimate_parasitics -placement
foreach tail_name $::env(SGE_SCAN_TAILS) {
  set net [[$block findBTerm $tail_name] getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    utl::error FLW 962 "scan: no driver on $tail_name"
  }
  if {[string match BUF* [[$driver getMaster] getName]] && [llength [$net getITerms]] == 1} {
    continue
  }
  regsub -all {[^A-Za-z0-9]} $tail_name _ stem
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_ports $tail_name] \
    -buffer_name ${stem}_buffer -net_name ${stem}_port
  set port_net [[$block findBTerm $tail_name] getNet]
  $port_net setDoNotTouch 1
  utl::info FLW 963 "scan: $tail_name driven by [[[lindex [$port_net getITerms] 0] getInst] getName]"
}

# LANE REGISTERS UNDER THEIR SLICE PINS
# A lane register that feeds a slice pin is fenced under its slice, but
# global placement can still pull it far along the fence toward its own
# source in the west block. On run 34 four such registers sat 60 to 117 um
# from their pins (u_spine3 rst_n, u_spine0 and u_spine3 bist_sel,
# u_spine3 bist_start), and global routing's estimate gave the BIST select
# of u_spine0 -12.1 ps into the slice in mbist, with two wire repeaters on
# the way. Such a register, and the inverters and buffers between it and
# the pin, are moved under the pin when the register sits more than 40 um
# from it; their source is a synchronizer or a register of the west block,
# whose path has a whole cycle for the wire. Detailed placement legalizes
# them inside the fence.
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set moved 0
foreach slice [$block getInsts] {
  if {![regexp {^u_slice([0-3])$} [$slice getName] -> index]} {
    continue
  }
  set floor [[$slice getBBox] yMin]
  foreach iterm [$slice getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    # Back from the pin through inverters and buffers of at most two loads
    # (the scan chain's next flop may be one), which placement's own
    # repair may have added outside the lane.
    set chain {}
    set register ""
    for {set step 0} {$step < 4} {incr step} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [llength [$net getITerms]] > 3} {
        break
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF)} $master]} {
        if {[string match u_spine$index/* [$inst getName]]} {
          set register $inst
        }
        break
      }
      if {![regexp {^(BUF|INV)} $master]} {
        break
      }
      lappend chain $inst
      set net [[$inst findITerm A] getNet]
    }
    if {$register eq ""} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    lassign [$register getLocation] reg_x reg_y
    if {abs($reg_x - $pin_x) + abs($reg_y - $pin_y) <= 40 * $dbu} {
      continue
    }
    set y [expr {$floor - 3 * $row_height}]
    foreach inst [concat [list $register] $chain] {
      $inst setLocation [expr {$pin_x - [[$inst getMaster] getWidth] / 2}] $y
      set y [expr {$y - $row_height}]
    }
    utl::info FLW 969 [format "%s moved %.1f um, under u_slice%d/%s" [$register getName] \
      [expr {(abs($reg_x - $pin_x) + abs($reg_y - $pin_y)) / double($dbu)}] $index [[$iterm getMTerm] getName]]
    incr moved
  }
}
utl::info FLW 976 "$moved lane registers moved under their slice pins"
