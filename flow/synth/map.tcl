# Mapping to the IHP SG13G2 cells, shared by both levels

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set cells_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# kit cells and the SRAM as black boxes
read_liberty -lib $cells_lib
read_liberty -lib $sram_lib

# sources
set slang_args [list --top $top --keep-hierarchy --ignore-assertions]
foreach module [concat RM_IHPSG13_2P_256x32_c2_bm_bist $blackboxes] {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(SYNTH_FILES)
setattr -unset init
hierarchy -check -top $top

# The netlist readers take no parameters on a black-box instance.
foreach module $blackboxes {
  set dump [tee -q -s result.string dump t:$module]
  foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $dump] {
    setparam -unset $name t:$module
  }
}

# generic synthesis, every module kept
synth -top $top -run :fine
synth -top $top -run fine:check -noabc
opt -purge

# register names kept for equivalence
splitnets
yosys rename -wire {t:$_*DFF*}

# flip-flops
set dont_use {}
foreach cell {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2} {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $cells_lib {*}$dont_use
opt
setundef -zero

# ABC area script, since the delay script gives slower logic and more cells on this kit
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 6.0"
close $constraints
abc -script $::env(FLOW_HOME)/scripts/abc_area.script -liberty $cells_lib {*}$dont_use -constr $out/abc.constr -D 7500
splitnets
opt_clean -purge

# ties and pass-through wires
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
tee -q -o $out/stat_buffered.json stat -json -liberty $cells_lib -liberty $sram_lib -top $top

# ABC's buffers go, so that placement repairs fanout from real loads
techmap -map [file dirname [info script]]/abc_buffers.v {n:$abc$*}
opt_clean -purge
insbuf -buf sg13g2_buf_1 A X

tee -o $out/check.txt check
tee -q -o $out/stat.json stat -json -liberty $cells_lib -liberty $sram_lib -top $top
tee -o $out/stat.txt stat -liberty $cells_lib -liberty $sram_lib -top $top
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/$top.v
