# Constraint pieces of the partition, in the order that at_mean_arrival needs

source /opt/signoff/sdc.tcl
source $root/constraints/jbr_link/clock.tcl
source $root/build/synth/grade/grade.sdc
source $root/constraints/jbr_link/test.tcl
source $root/constraints/jbr_link/electrical.tcl
source $root/constraints/jbr_link/west_east.tcl
source $root/constraints/jbr_link/north.tcl
