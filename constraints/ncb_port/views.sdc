# ncb_port for writing its timing views: both lane clocks live, no input drivers

set for_views 1
source [file join [file dirname [info script]] live.tcl]
