# ncb_top for writing its timing views: every clock live, no input drivers

set for_views 1
source [file join [file dirname [info script]] flow.sdc]
