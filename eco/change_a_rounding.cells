# ROUND AND STICKY BITS, BESIDE THE KP_T SHIFTER
mux2  in_range                kp_coarse[3]            kp_coarse[2]            kp_fine[3]
nand2 enable_n                in_range                srst_n

# KP_T bit 0 reaches the three muxes through an inverter: in lane 0 it comes from an o21ai_1 with no
# inverse in the netlist, and four spare loads took its slew to 2.62 ns against 2.51.
inv   kp_n[0]                 kp[0]
mux2  round_even              err_timing[2]           err_timing[1]           kp_n[0]
mux2  round_odd               err_timing[0]           err_timing[3]           kp_n[0]
mux2  round_pick              round_even              round_odd               kp[1]
inv   round_pick_n            round_pick
nor2  round_now               enable_n                round_pick_n
nor2  low2_n                  err_timing[0]           err_timing[1]
inv   low2                    low2_n
nor2  low3_n                  low2                    err_timing[2]
mux2  sticky_even             low2                    err_timing[0]           kp_n[0]
nor2  sticky_odd              kp[0]                   low3_n
mux2  sticky_pick             sticky_even             sticky_odd              kp[1]
inv   sticky_pick_n           sticky_pick
nor2  sticky_now              enable_n                sticky_pick_n

# ROUND AND STICKY FLOPS, BESIDE THE PT REGISTER
flop  word_round              round_now
flop  word_sticky             sticky_now

# TIE TO EVEN
nor2  even_tie                word_sticky             word_pt[0]
mux2  increment               word_round              tie0                    even_tie

# INCREMENT OF BITS 0 TO 12
xor2  pt_rounded[0]           word_pt[0]              increment
nand2 carry_n[1]              word_pt[0]              increment
inv   pt_n[1]                 word_pt[1]
xor2  pt_rounded[1]           pt_n[1]                 carry_n[1]
nor2  carry[2]                pt_n[1]                 carry_n[1]
xor2  pt_rounded[2]           word_pt[2]              carry[2]
nand2 carry_n[3]              word_pt[2]              carry[2]
inv   pt_n[3]                 word_pt[3]
xor2  pt_rounded[3]           pt_n[3]                 carry_n[3]
nor2  carry[4]                pt_n[3]                 carry_n[3]
xor2  pt_rounded[4]           word_pt[4]              carry[4]
nand2 carry_n[5]              word_pt[4]              carry[4]
inv   pt_n[5]                 word_pt[5]
xor2  pt_rounded[5]           pt_n[5]                 carry_n[5]
nor2  carry[6]                pt_n[5]                 carry_n[5]
xor2  pt_rounded[6]           word_pt[6]              carry[6]
nand2 carry_n[7]              word_pt[6]              carry[6]
inv   pt_n[7]                 word_pt[7]
xor2  pt_rounded[7]           pt_n[7]                 carry_n[7]
nor2  carry[8]                pt_n[7]                 carry_n[7]
xor2  pt_rounded[8]           word_pt[8]              carry[8]
nand2 carry_n[9]              word_pt[8]              carry[8]
inv   pt_n[9]                 word_pt[9]
xor2  pt_rounded[9]           pt_n[9]                 carry_n[9]
nor2  carry[10]               pt_n[9]                 carry_n[9]
xor2  pt_rounded[10]          word_pt[10]             carry[10]
nand2 carry_n[11]             word_pt[10]             carry[10]
inv   pt_n[11]                word_pt[11]
xor2  pt_rounded[11]          pt_n[11]                carry_n[11]
nor2  carry[12]               pt_n[11]                carry_n[11]
xor2  pt_rounded[12]          word_pt[12]             carry[12]
nand2 carry_n[13]             word_pt[12]             carry[12]
nand2 carry_n_second[13]      word_pt[12]             carry[12]

# BITS 13 TO 23, CLEARED BY A CARRY OUT OF BIT 12
# The carry out is made twice, so that no gate drives more than Liberty's eight loads.
mux2  pt_rounded[13]          tie0                    word_pt[13]             carry_n[13]
mux2  pt_rounded[14]          tie0                    word_pt[14]             carry_n[13]
mux2  pt_rounded[15]          tie0                    word_pt[15]             carry_n[13]
mux2  pt_rounded[16]          tie0                    word_pt[16]             carry_n[13]
mux2  pt_rounded[17]          tie0                    word_pt[17]             carry_n[13]
mux2  pt_rounded[18]          tie0                    word_pt[18]             carry_n_second[13]
mux2  pt_rounded[19]          tie0                    word_pt[19]             carry_n_second[13]
mux2  pt_rounded[20]          tie0                    word_pt[20]             carry_n_second[13]
mux2  pt_rounded[21]          tie0                    word_pt[21]             carry_n_second[13]
mux2  pt_rounded[22]          tie0                    word_pt[22]             carry_n_second[13]
nand2 pt_rounded_n[23]        word_pt[23]             carry_n_second[13]
inv   pt_rounded[23]          pt_rounded_n[23]
