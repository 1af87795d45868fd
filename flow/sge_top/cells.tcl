# Two repairs that the stock steps leave undone, for the tree stage
# (cts.tcl) and the ECO (eco.tcl). Each returns how many cells it added or
# changed; the caller legalizes.

# TCK LEAVES
# The stock builder clustered the tck registers of u_tap along the band, so
# one leaf of run 31 runs 76 um from its BUFx12 and ten clock pins reach
# 76 ps of slew at TT, against 60. A leaf's registers more than limit um
# from their buffer get a BUFx12 of their own at their centre. The clk tree
# is left as built, since cts_pre.tcl already bounds its leaves. The
# builder's dummy loads stay on their leaf.
proc split_far_tck_leaves {limit} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set far_limit [expr {$limit * $dbu}]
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
    set sum_x 0
    set sum_y 0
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
        lappend far $pin
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
    }
    if {[llength $far] == 0} {
      continue
    }
    set n [llength $far]
    set name [string map {/ _} [get_full_name $net]]_far
    set buffer [insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $far \
      -location [list [expr {$sum_x / $n / double($dbu)}] [expr {$sum_y / $n / double($dbu)}]] \
      -buffer_name clkbuf_$name -net_name $name]
    set buffer [sta::sta_to_db_inst $buffer]
    [[$buffer findITerm Y] getNet] setSigType CLOCK
    utl::info FLW 965 "[get_full_name $net] gives $n far registers to [$buffer getName]"
    incr split

    # A far group more than twice the limit away also gets a BUFx12 beside
    # the leaf's buffer, so that the long wire to it no longer loads the
    # near registers. On run 38 a 111 um wire to such a group left the near
    # register u_tap/dr[17] at 67.5 ps at SS and 60.3 ps at TT.
    set far_x [expr {$sum_x / $n}]
    set far_y [expr {$sum_y / $n}]
    if {abs($far_x - $dx0) + abs($far_y - $dy0) > 2 * $far_limit} {
      set near [insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins [$buffer getName]/A] \
        -location [list [expr {$dx0 / double($dbu)}] [expr {$dy0 / double($dbu)}]] \
        -buffer_name clkbuf_${name}_near -net_name ${name}_near]
      set near [sta::sta_to_db_inst $near]
      [[$near findITerm Y] getNet] setSigType CLOCK
      utl::info FLW 958 "[$buffer getName] fed from [$near getName] beside the leaf's buffer"
      incr split
    }
  }
  utl::info FLW 966 "$split tck leaves split"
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
