# Floorplan before tie repair: pins, then the kept cells
source [file join [file dirname [info script]] pins.tcl]
source [file join [file dirname [info script]] keep_cells.tcl]
