# Synthesis of the partition
yosys -import
set blackboxes {}
source [file dirname [info script]]/map.tcl
