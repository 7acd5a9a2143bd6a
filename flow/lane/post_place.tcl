# Scan chains by placement, and port buffers beside their pins
set common [file join [file dirname [info script]] .. common]
source [file join $common scan_stitch.tcl]
source [file join $common port_buffers.tcl]
