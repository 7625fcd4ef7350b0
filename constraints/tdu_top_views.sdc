# Top, for writing its timing views: the flow constraints without drivers

set views 1
source [file join [file dirname [info script]] tdu_top_flow.sdc]
