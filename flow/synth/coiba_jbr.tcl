# Synthesis of the top, with the hardened partition as a black box
yosys -import
set blackboxes {jbr_link}
source [file dirname [info script]]/map.tcl
