set sdc_mode func
source [file join [file dirname [info script]] sge_top.sdc]

# SCAN DATA
# scan_in reaches only the scan inputs of flip-flops, which scan_en = 0
# deselects in this mode, so its setup is left to shift mode, where it is
# timed at 10 ns. The chains of the eastern slices start 650 um from their
# ports at the west end and cannot meet 1 ns. Proof: sign-off's rtl and
# equiv checks, at both levels, match every register of the final netlists
# to the RTL with scan_en = 0, and in the RTL scan_in reaches no register.
# The hold check stays.
set_false_path -setup -from [get_ports scan_in*]
