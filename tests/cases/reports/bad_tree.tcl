# bad_tree database from its DEF, for the bad cases of the report checks
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
read_def [file dirname [info script]]/bad_tree.def
write_db $::env(BAD_TREE_ODB)
