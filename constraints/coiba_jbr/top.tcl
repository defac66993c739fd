# Constraint pieces of the top, in the order that at_mean_arrival needs

source /opt/signoff/sdc.tcl
source $root/constraints/coiba_jbr/clocks.tcl
source $root/build/synth/grade/grade.sdc
source $root/constraints/coiba_jbr/crossings.tcl
source $root/constraints/coiba_jbr/test.tcl
source $root/constraints/coiba_jbr/electrical.tcl
source $root/constraints/coiba_jbr/phy.tcl
source $root/constraints/coiba_jbr/pads.tcl
source $root/constraints/coiba_jbr/apb.tcl
source $root/constraints/coiba_jbr/partitions.tcl
source $root/constraints/coiba_jbr/scan.tcl
