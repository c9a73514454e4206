# Scan chains by location

# Clone registers first, so that the clones join the chains
source [file join [file dirname [info script]] clone.tcl]
source [file join [file dirname [info script]] scan_chains.tcl]
