# ----------------------------------------------------------------------
# extract.tcl
# Kit extraction of a routed checkpoint
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] detail_route.tcl]

read_views slow
read_db $::env(ROUTED_DB)
extract_spef $::env(ROUTED_SPEF)
