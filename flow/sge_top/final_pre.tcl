source [file join [file dirname [info script]] port_wires.tcl]

# DROP ANALYSIS
# The flow's own analysis has no bump sources and stops on M8 and M9, which
# the platform gives no resistance (PSM-0021). Sign-off measures the drop
# with the bumps.
set ::env(PWR_NETS_VOLTAGES) ""
set ::env(GND_NETS_VOLTAGES) ""
