# ncb_port for placement, clock tree and repair

source [file join [file dirname [info script]] live.tcl]
source [file join [file dirname [info script]] drivers.tcl]
