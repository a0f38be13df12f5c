# ncb_top at half rate: every partition's switch passes lane_clk_b

set rate half
source [file join [file dirname [info script]] functional.tcl]
