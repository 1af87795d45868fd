set level $::env(DESIGN_NAME)
set corner $::env(SGE_CORNER)
set views $::env(SGE_HANDOFF_VIEWS)
file mkdir $views
set started [clock seconds]

proc elapsed {step} {
  puts [format "handoff %s: %s after %d s" $::corner $step [expr {[clock seconds] - $::started}]]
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
elapsed "database read"

# No driving cell on any input, the clock ports included, because
# write_timing_model would count the buffer's delay into every arc.
set sdc_mode flow
set sdc_no_driver 1
source $::env(SGE_ROOT)/constraints/$level/$level.sdc

read_spef $::env(SGE_HANDOFF_SPEF)
set_propagated_clock [all_clocks]
elapsed "parasitics read"

# TIMING MODEL
# Setup values at 50 ps of input slew and hold values at 0 ps, with 50 ps
# as each data input's max_transition, as in the slice's views.
set lib $views/${level}_$corner.lib
set_input_transition 0 [all_inputs -no_clocks]
write_timing_model -library_name ${level}_$corner $lib.0ps
elapsed "model at 0 ps"
set_input_transition 50 [all_inputs -no_clocks]
write_timing_model -library_name ${level}_$corner $lib
elapsed "model at 50 ps"
puts [exec python3 $::env(SGE_ROOT)/flow/scripts/lib_max_transition.py $lib $lib.0ps 50]
file delete $lib.0ps

# ABSTRACT
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
  exec python3 $::env(SGE_ROOT)/flow/scripts/lef_pin_windows.py $views/$level.lef
  elapsed "abstract"
}
puts "views of $level written for $corner"
