# ncb_port at full rate: the switch passes lane_clk_a

set rate full
source [file join [file dirname [info script]] functional.tcl]
