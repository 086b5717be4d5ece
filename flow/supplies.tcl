# cells that repair added join the supplies
global_connect

# spares fixed where the legalizer put them, then the coverage step
source [file join [file dirname [info script]] spares_fix.tcl]
