# ncb_top at full rate: every partition's switch passes lane_clk_a

set rate full
source [file join [file dirname [info script]] functional.tcl]
