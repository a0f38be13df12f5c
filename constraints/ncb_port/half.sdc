# ncb_port at half rate: the switch passes lane_clk_b

set rate half
source [file join [file dirname [info script]] functional.tcl]
