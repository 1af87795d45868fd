# PASS-THROUGH PORT BUFFERS
# Each pt_in port sits on the north edge right above its slice pin, so the
# buffer that buffer_ports put on it lies on the slice, with no row within
# reach. The slice buffers its own input, so the top's buffer is removed.
set block [ord::get_db_block]
set port_buffers {}
foreach bterm [$block getBTerms] {
  if {![string match pt_in* [$bterm getName]]} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend port_buffers [$inst getName]
    }
  }
}
if {[llength $port_buffers]} {
  remove_buffers {*}$port_buffers
}
utl::info FLW 960 "[llength $port_buffers] pt_in port buffers removed"

source $::env(SGE_ROOT)/flow/scan/stitch.tcl

# SCAN ORDER BY CLOCK BRANCH
# A chain cut by location alone hops between the free clock tree and the
# 32 gated ones, and each hop is a shift path between two branches that the
# tree does not balance: the last tree left 10,821 hold misses, most of them
# on scan inputs. Each chain is stitched again with the flops of one clock
# net kept together, in the order in which the location walk first meets
# that net, so that only the hops between groups cross branches.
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
  set head_net $net

  set groups [dict create]
  foreach flop $walk {
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
  }

  set net $head_net
  foreach flops [dict values $groups] {
    foreach flop $flops {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $net
      set net [[$flop findITerm QN] getNet]
    }
  }
  $tail disconnect
  $tail connect $net
  utl::info FLW 961 "scan: $tail_name, [llength $walk] flops in [dict size $groups] clock groups"
}
