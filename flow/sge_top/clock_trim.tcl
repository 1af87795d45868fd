# CLOCK TRIM ON THE EXTRACTED WIRES
# Sign-off holds every register on a port path within 50 ps of the mean
# clock arrival at SS. The tree stage aligns its regions on estimated wires,
# and the routed trunk came out up to 54 ps later than estimated at the far
# lane (run 37), which left port registers of the west block 53 ps early.
# Here the early groups are moved later on the extracted wires, one clock
# pad buffer at a time, by making the pad RVT (about 6 ps at SS). A pad is
# swapped only if none of the port registers below it would then stand
# more than the aim after the mean. Pads keep their size, so no wire moves.
set trim_aim 38.0
set trim_passes 40

proc clock_pin_loads {net} {
  set pins {}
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
        lappend stack [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master]} {
        lappend stack [[$inst findITerm GCLK] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend pins [$inst getName]
      }
    }
  }
  return $pins
}

# Registers that take data from an input port, or drive an output, through
# logic alone. Clocks, resets and test ports are held constant or are
# asynchronous in the functional mode, so they are left out.
proc port_registers {} {
  set block [ord::get_db_block]
  set found [dict create]
  set seen [dict create]
  set forward {}
  set backward {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name in {clk tck trst_n rst_n scan_en test_mode tms tdi tdo} || [string match scan_* $name]} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      lappend forward [$bterm getNet]
    } else {
      lappend backward [$bterm getNet]
    }
  }

  while {[llength $forward]} {
    set net [lindex $forward end]
    set forward [lrange $forward 0 end-1]
    if {$net eq "NULL" || [dict exists $seen f[$net getId]]} {
      continue
    }
    dict set seen f[$net getId] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [string match ICG* [$master getName]]} {
        continue
      }
      if {[$inst findITerm CLK] ne "NULL"} {
        if {[[$iterm getMTerm] getName] eq "D"} {
          dict set found [$inst getName] 1
        }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getSigType] eq "SIGNAL"} {
          lappend forward [$output getNet]
        }
      }
    }
  }

  while {[llength $backward]} {
    set net [lindex $backward end]
    set backward [lrange $backward 0 end-1]
    if {$net eq "NULL" || [dict exists $seen b[$net getId]]} {
      continue
    }
    dict set seen b[$net getId] 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[$inst findITerm CLK] ne "NULL"} {
      dict set found [$inst getName] 1
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getSigType] eq "SIGNAL"} {
        lappend backward [$input getNet]
      }
    }
  }
  return [dict keys $found]
}

# Offsets of the port registers from the mean of every register, in ps at
# each corner, measured as the port budgets are: midway between the early
# and the late arrival, by the SDC's own helper.
proc port_offsets {ports} {
  set names [dict create]
  set sums [dict create]
  set counts [dict create]
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  dict for {pin corners} $latencies {
    set name [[[sta::sta_to_db_pin $pin] getInst] getName]
    dict for {corner seconds} $corners {
      if {![dict exists $sums $corner]} {
        dict set sums $corner 0.0
      }
      dict incr counts $corner
      dict set sums $corner [expr {[dict get $sums $corner] + $seconds}]
      if {[dict exists $ports $name]} {
        dict set names $name $corner $seconds
      }
    }
  }
  set offsets [dict create]
  dict for {name corners} $names {
    dict for {corner seconds} $corners {
      set mean [expr {[dict get $sums $corner] / [dict get $counts $corner]}]
      dict set offsets $name $corner [expr {($seconds - $mean) * 1e12}]
    }
  }
  return $offsets
}

# The pad buffers above a register, nearest first.
proc clock_pads {name} {
  set pads {}
  set iterm [[[ord::get_db_block] findInst $name] findITerm CLK]
  while {1} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *_pad_* [$inst getName]] && [string match BUF*_L $master]} {
      lappend pads $inst
    }
    set iterm [$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
    if {$iterm eq "NULL"} {
      break
    }
  }
  return $pads
}

set ports [dict create]
foreach name [port_registers] {
  dict set ports $name 1
}
set below [dict create]
set trimmed 0
for {set pass 1} {$pass <= $trim_passes} {incr pass} {
  set offsets [port_offsets $ports]
  set early_offset 1e9
  set late_offset -1e9
  dict for {name corners} $offsets {
    dict for {corner offset} $corners {
      if {$offset < $early_offset} {
        lassign [list $offset $name $corner] early_offset earliest early_corner
      }
      if {$offset > $late_offset} {
        lassign [list $offset $name $corner] late_offset latest late_corner
      }
    }
  }
  utl::info FLW 960 [format "trim pass %d: %d port registers from %.1f ps (%s, %s) to %.1f ps (%s, %s) about the mean" \
    $pass [dict size $offsets] $early_offset $earliest $early_corner $late_offset $latest $late_corner]
  if {$early_offset >= -$trim_aim} {
    break
  }

  set swapped 0
  foreach pad [clock_pads $earliest] {
    set pad_name [$pad getName]
    if {![dict exists $below $pad_name]} {
      set names {}
      foreach name [clock_pin_loads [[$pad findITerm Y] getNet]] {
        if {[dict exists $offsets $name]} {
          lappend names $name
        }
      }
      dict set below $pad_name $names
    }
    set highest -1e9
    foreach name [dict get $below $pad_name] {
      set highest [tcl::mathfunc::max $highest {*}[dict values [dict get $offsets $name]]]
    }
    if {$highest + 7.0 <= $trim_aim && [swap $pad R]} {
      set swapped 1
      incr trimmed
      break
    }
  }
  if {!$swapped} {
    utl::warn FLW 961 "no pad above $earliest can be made slower"
    break
  }
}
utl::info FLW 962 "$trimmed clock pads made RVT"

# SLICE CLOCK TRIM
# A slice's pass-through inputs carry 400 ps of budget, the view's 220 ps
# of setup and no reconvergence credit on the shared trunk, so their setup
# turns on where the slice's clock pin lands against the ports' reference
# register. The tree stage aims each slice 10 ps after its lane on its own
# estimate, offset by a past run's extraction, and its pads come in steps
# of 25 ps. Here, on the extracted wires, a slice whose inputs are short of
# the setup margin gets its clock later one buffer at a time, by making the
# buffer RVT: first the slice's tap and its pads, which clock the slice
# alone, then its branch and the branch's pads, which clock its lane too.
# A swap stays only if the slice's inputs gain setup and keep the hold
# floor, no other hold slack in the design falls below the floor or its
# value before, and the design's worst setup slack does not fall. On run
# 43's extraction each swap gave a slice's inputs about 7 ps of setup and
# took 2 to 4 ps of their hold, which stayed at 16 ps or more.
proc worst_slack_of {delay args} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# The buffers of a chain that ends at pin, nearest first, while their names
# match pattern.
proc clock_chain {pin pattern} {
  set cells {}
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  while {1} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![string match $pattern [$inst getName]]} {
      break
    }
    lappend cells $inst
    set iterm [$inst findITerm A]
  }
  return $cells
}

set slice_trim_margin 10.0
set slice_trim_floor 5.0
set slice_trimmed 0
foreach index {0 1 2 3} {
  set inputs [get_pins -of_objects [get_cells u_slice$index] -filter "direction == input"]
  set candidates [clock_chain u_slice$index/clk clkbuf_slice${index}_tap*]
  set branch [[$block findInst clkbuf_branch$index] findITerm Y]
  lappend candidates {*}[clock_chain [[$branch getInst] getName]/Y clkbuf_branch${index}*]
  foreach inst $candidates {
    set setup_in [worst_slack_of max -to $inputs]
    if {$setup_in >= $slice_trim_margin} {
      break
    }
    if {![string match *_L [[$inst getMaster] getName]]} {
      continue
    }
    set hold_all [worst_slack_of min]
    set setup_all [worst_slack_of max]
    set before [[$inst getMaster] getName]
    if {![swap $inst R]} {
      continue
    }
    set gained [worst_slack_of max -to $inputs]
    set hold_in [worst_slack_of min -to $inputs]
    set hold_after [worst_slack_of min]
    set setup_after [worst_slack_of max]
    if {$gained > $setup_in && $hold_in >= $slice_trim_floor
        && $hold_after >= min($hold_all, $slice_trim_floor) && $setup_after >= $setup_all} {
      incr slice_trimmed
      utl::info FLW 963 [format "u_slice%d: %s made RVT, inputs from %.1f to %.1f ps of setup, %.1f ps of hold" \
        $index [$inst getName] $setup_in $gained $hold_in]
    } else {
      replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$before] 0]
    }
  }
  utl::info FLW 964 [format "u_slice%d: inputs at %.1f ps of setup" $index [worst_slack_of max -to $inputs]]
}
utl::info FLW 965 "$slice_trimmed slice clock buffers made RVT"
