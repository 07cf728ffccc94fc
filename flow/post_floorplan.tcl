# Scan flip-flops and tie cells

source [file join [file dirname [info script]] scan_replace.tcl]

source [file join [file dirname [info script]] tie_cells.tcl]
group_ties_by_name
