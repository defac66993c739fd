# jbr_link after global placement: scan chains, then the checks that stop the flow

# Read registers go back to the legalizer
foreach register $::link_read_registers {
  $register setPlacementStatus PLACED
}

source [file dirname [info script]]/scan_stitch.tcl
source [file dirname [info script]]/place_checks.tcl
