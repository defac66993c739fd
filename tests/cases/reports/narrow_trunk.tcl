# narrow_trunk database from its DEF, for the trunk guard's bad case
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
read_def [file dirname [info script]]/narrow_trunk.def
write_db $::env(NARROW_TRUNK_ODB)
