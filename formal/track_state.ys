# STATE TIES
# Ties the probes of track_host_ack.sv: original_tag1_host to the original's tag1_host,
# and original_state and mutant_state to every register and gate latch of u_original and
# u_mutant, in one order, whose slices the CORDIC busy checks name. miter_state_check.py
# fails a miter task whose model has a register or latch of either unit outside them.
connect -nomap -set original_tag1_host u_original.tag1_host
connect -nomap -set original_state[63:0] u_original.capture
connect -nomap -set original_state[64:64] u_original.tag1_own
connect -nomap -set original_state[65:65] u_original.tag1_seq
connect -nomap -set original_state[66:66] u_original.tag1_host
connect -nomap -set original_state[67:67] u_original.tag2_own
connect -nomap -set original_state[68:68] u_original.tag2_seq
connect -nomap -set original_state[69:69] u_original.tag2_host
connect -nomap -set original_state[70:70] u_original.merge_en
connect -nomap -set original_state[71:71] u_original.merge_we
connect -nomap -set original_state[77:72] u_original.merge_addr
connect -nomap -set original_state[141:78] u_original.merge_wdata
connect -nomap -set original_state[142:142] u_original.merge_seq
connect -nomap -set original_state[143:143] u_original.merge_host
connect -nomap -set original_state[144:144] u_original.host_busy
connect -nomap -set original_state[145:145] u_original.host_ack
connect -nomap -set original_state[146:146] u_original.seq_pending
connect -nomap -set original_state[150:147] u_original.job
connect -nomap -set original_state[151:151] u_original.sweep_pending
connect -nomap -set original_state[155:152] u_original.slots
connect -nomap -set original_state[161:156] u_original.user
connect -nomap -set original_state[177:162] u_original.step
connect -nomap -set original_state[183:178] u_original.nominal
connect -nomap -set original_state[207:184] u_original.advance
connect -nomap -set original_state[238:208] u_original.magnitude
connect -nomap -set original_state[240:239] u_original.sign_count
connect -nomap -set original_state[241:241] u_original.own_en
connect -nomap -set original_state[242:242] u_original.own_we
connect -nomap -set original_state[248:243] u_original.own_addr
connect -nomap -set original_state[312:249] u_original.own_word
connect -nomap -set original_state[648:313] u_original.repetition
connect -nomap -set original_state[660:649] u_original.gold_exponent
connect -nomap -set original_state[664:661] u_original.gold_steps
connect -nomap -set original_state[695:665] u_original.gold_x1
connect -nomap -set original_state[726:696] u_original.gold_x2
connect -nomap -set original_state[727:727] u_original.u_gate.u_cell.open_gate
connect -nomap -set original_state[728:728] u_original.u_capture_gate.u_cell.open_gate
connect -nomap -set original_state[760:729] u_original.u_cordic.x
connect -nomap -set original_state[792:761] u_original.u_cordic.y
connect -nomap -set original_state[816:793] u_original.u_cordic.z
connect -nomap -set original_state[820:817] u_original.u_cordic.step
connect -nomap -set original_state[821:821] u_original.u_cordic.busy
connect -nomap -set original_state[822:822] u_original.u_cordic.shifted
connect -nomap -set original_state[854:823] u_original.u_cordic.x_shift
connect -nomap -set original_state[886:855] u_original.u_cordic.y_shift
connect -nomap -set original_state[887:887] u_original.u_cordic.done
connect -nomap -set original_state[894:888] u_original.repetition_next
connect -nomap -set original_state[895:895] u_original.reference_flip
connect -nomap -set mutant_state[63:0] u_mutant.capture
connect -nomap -set mutant_state[64:64] u_mutant.tag1_own
connect -nomap -set mutant_state[65:65] u_mutant.tag1_seq
connect -nomap -set mutant_state[66:66] u_mutant.tag1_host
connect -nomap -set mutant_state[67:67] u_mutant.tag2_own
connect -nomap -set mutant_state[68:68] u_mutant.tag2_seq
connect -nomap -set mutant_state[69:69] u_mutant.tag2_host
connect -nomap -set mutant_state[70:70] u_mutant.merge_en
connect -nomap -set mutant_state[71:71] u_mutant.merge_we
connect -nomap -set mutant_state[77:72] u_mutant.merge_addr
connect -nomap -set mutant_state[141:78] u_mutant.merge_wdata
connect -nomap -set mutant_state[142:142] u_mutant.merge_seq
connect -nomap -set mutant_state[143:143] u_mutant.merge_host
connect -nomap -set mutant_state[144:144] u_mutant.host_busy
connect -nomap -set mutant_state[145:145] u_mutant.host_ack
connect -nomap -set mutant_state[146:146] u_mutant.seq_pending
connect -nomap -set mutant_state[150:147] u_mutant.job
connect -nomap -set mutant_state[151:151] u_mutant.sweep_pending
connect -nomap -set mutant_state[155:152] u_mutant.slots
connect -nomap -set mutant_state[161:156] u_mutant.user
connect -nomap -set mutant_state[177:162] u_mutant.step
connect -nomap -set mutant_state[183:178] u_mutant.nominal
connect -nomap -set mutant_state[207:184] u_mutant.advance
connect -nomap -set mutant_state[238:208] u_mutant.magnitude
connect -nomap -set mutant_state[240:239] u_mutant.sign_count
connect -nomap -set mutant_state[241:241] u_mutant.own_en
connect -nomap -set mutant_state[242:242] u_mutant.own_we
connect -nomap -set mutant_state[248:243] u_mutant.own_addr
connect -nomap -set mutant_state[312:249] u_mutant.own_word
connect -nomap -set mutant_state[648:313] u_mutant.repetition
connect -nomap -set mutant_state[660:649] u_mutant.gold_exponent
connect -nomap -set mutant_state[664:661] u_mutant.gold_steps
connect -nomap -set mutant_state[695:665] u_mutant.gold_x1
connect -nomap -set mutant_state[726:696] u_mutant.gold_x2
connect -nomap -set mutant_state[727:727] u_mutant.u_gate.u_cell.open_gate
connect -nomap -set mutant_state[728:728] u_mutant.u_capture_gate.u_cell.open_gate
connect -nomap -set mutant_state[760:729] u_mutant.u_cordic.x
connect -nomap -set mutant_state[792:761] u_mutant.u_cordic.y
connect -nomap -set mutant_state[816:793] u_mutant.u_cordic.z
connect -nomap -set mutant_state[820:817] u_mutant.u_cordic.step
connect -nomap -set mutant_state[821:821] u_mutant.u_cordic.busy
connect -nomap -set mutant_state[822:822] u_mutant.u_cordic.shifted
connect -nomap -set mutant_state[854:823] u_mutant.u_cordic.x_shift
connect -nomap -set mutant_state[886:855] u_mutant.u_cordic.y_shift
connect -nomap -set mutant_state[887:887] u_mutant.u_cordic.done
connect -nomap -set mutant_state[894:888] u_mutant.repetition_next
connect -nomap -set mutant_state[895:895] u_mutant.reference_flip
