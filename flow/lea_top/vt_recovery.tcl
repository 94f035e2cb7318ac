# The top's Vt stage reads its SPEF into the flat database.
source flow/lea_top/parasitics.tcl
source flow/vt_recovery.tcl
