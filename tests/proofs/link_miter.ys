# Partition miter for ABC, after read_slang of link_read_valid_proof

prep -flatten -top link_read_valid_proof
memory_map

# The mutant copy takes the original's receive lanes and SRAM macros, which are cut
delete link_read_valid_proof/mutant.u_rxc0 link_read_valid_proof/mutant.u_rxc1
delete link_read_valid_proof/mutant.u_deskew0.u_sram_high.u_macro link_read_valid_proof/mutant.u_deskew0.u_sram_low.u_macro
delete link_read_valid_proof/mutant.u_deskew1.u_sram_high.u_macro link_read_valid_proof/mutant.u_deskew1.u_sram_low.u_macro
connect -set mutant.wr_valid original.wr_valid
connect -set mutant.wr_pos original.wr_pos
connect -set mutant.wr_data original.wr_data
connect -set mutant.blk_lock original.blk_lock
connect -set mutant.hdr_lock original.hdr_lock
connect -set mutant.emb_lock original.emb_lock
connect -set mutant.hdr_error original.hdr_error
connect -set mutant.crc_error original.crc_error
connect -set mutant.emb_error original.emb_error
connect -set mutant.u_deskew0.sram_data original.u_deskew0.sram_data
connect -set mutant.u_deskew1.sram_data original.u_deskew1.sram_data
cutpoint -blackbox

# One clock, resets sampled at its edges, a start of zeros
async2sync
techmap
# x from out-of-range shifts becomes 0, the same in both copies
setundef -zero
setundef -undriven -anyseq
setundef -zero -init
opt -fast
dffunmap
aigmap
opt_clean
stat
