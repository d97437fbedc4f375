# ROUND-UP DECISIONS, BESIDE THE ERROR REGISTER
# One for each shift of 1 to 4: the highest dropped bit, and the LSB or a lower dropped bit
mux2  round_up_1              tie0                    err_timing[1]           err_timing[0]
nor2  low_02_n                err_timing[0]           err_timing[2]
inv   low_02                  low_02_n
mux2  round_up_2              tie0                    low_02                  err_timing[1]
nor2  low_01_n                err_timing[0]           err_timing[1]
inv   err_n[3]                err_timing[3]
nand2 low_013                 low_01_n                err_n[3]
mux2  round_up_3              tie0                    low_013                 err_timing[2]
nor2  low_24_n                err_timing[2]           err_timing[4]
nand2 low_0124                low_01_n                low_24_n
mux2  round_up_4              tie0                    low_0124                err_timing[3]

# KP_T OF 11 TO 14, OUTSIDE RESET
mux2  in_range                kp_coarse[3]            kp_coarse[2]            kp_fine[3]
mux2  rounds_now              in_range                tie0                    srst

# FLOPS
flop  word_round_up_1         round_up_1
flop  word_round_up_2         round_up_2
flop  word_round_up_3         round_up_3
flop  word_round_up_4         round_up_4
flop  word_kp_bit0            kp[0]
flop  word_kp_bit1            kp[1]
flop  word_rounds             rounds_now

# PICK BY KP_T[1:0], AND THE ENABLE
mux2  round_up_even           word_round_up_2         word_round_up_3         word_kp_bit0
mux2  round_up_odd            word_round_up_4         word_round_up_1         word_kp_bit0
mux2  round_up                round_up_even           round_up_odd            word_kp_bit1
nand2 increment_n             round_up                word_rounds
mux2  increment               tie0                    round_up                word_rounds
mux2  increment_second        tie0                    round_up                word_rounds

# ALL ONES BELOW A BIT
nand2 ones_n[0]               word_pt[0]              word_pt[1]
nand2 ones_n[2]               word_pt[2]              word_pt[3]
nor2  ones[4]                 ones_n[0]               ones_n[2]
nand2 ones_n[5]               word_pt[4]              word_pt[5]
nand2 ones_n[6]               word_pt[6]              word_pt[7]
nor2  ones_middle             ones_n[5]               ones_n[6]
nand2 ones_n[8]               ones[4]                 ones_middle
nand2 ones_n[9]               word_pt[8]              word_pt[9]
inv   ones_pair[8]            ones_n[9]
nand2 ones_n[10]              word_pt[10]             word_pt[11]
nor2  ones_high               ones_n[9]               ones_n[10]
inv   ones_high_n             ones_high
nor2  ones[12]                ones_n[8]               ones_high_n
nand2 ones_top_n              ones_high               word_pt[12]
nor2  ones[13]                ones_n[8]               ones_top_n
nand2 ones_n[11]              ones_pair[8]            word_pt[10]
nor2  ones[11]                ones_n[8]               ones_n[11]
inv   ones_pair[4]            ones_n[5]
nand2 ones_n[7]               ones_pair[4]            word_pt[6]

# BITS 0 TO 3
inv   pt_n[0]                 word_pt[0]
xor2  pt_rounded[0]           pt_n[0]                 increment_n
nor2  carry[1]                pt_n[0]                 increment_n
xor2  pt_rounded[1]           word_pt[1]              carry[1]
nor2  carry[2]                increment_n             ones_n[0]
xor2  pt_rounded[2]           word_pt[2]              carry[2]
nand2 carry_n[3]              word_pt[2]              carry[2]
inv   pt_n[3]                 word_pt[3]
xor2  pt_rounded[3]           pt_n[3]                 carry_n[3]

# BITS 4 TO 7
nand2 carry_n[4]              increment               ones[4]
inv   pt_n[4]                 word_pt[4]
xor2  pt_rounded[4]           pt_n[4]                 carry_n[4]
nor2  carry[5]                pt_n[4]                 carry_n[4]
xor2  pt_rounded[5]           word_pt[5]              carry[5]
nor2  carry[6]                carry_n[4]              ones_n[5]
xor2  pt_rounded[6]           word_pt[6]              carry[6]
nor2  carry[7]                carry_n[4]              ones_n[7]
xor2  pt_rounded[7]           word_pt[7]              carry[7]

# BITS 8 TO 11
nor2  carry[8]                increment_n             ones_n[8]
xor2  pt_rounded[8]           word_pt[8]              carry[8]
nand2 carry_n[9]              word_pt[8]              carry[8]
inv   pt_n[9]                 word_pt[9]
xor2  pt_rounded[9]           pt_n[9]                 carry_n[9]
nand2 carry_n[10]             carry[8]                ones_pair[8]
inv   pt_n[10]                word_pt[10]
xor2  pt_rounded[10]          pt_n[10]                carry_n[10]
mux2  carry[11]               tie0                    increment               ones[11]
xor2  pt_rounded[11]          word_pt[11]             carry[11]

# BIT 12 AND THE CARRY OUT
# The carry out is made three times, so that no copy drives more than four of bits 13 to 23.
nand2 carry_n[12]             increment               ones[12]
inv   pt_n[12]                word_pt[12]
xor2  pt_rounded[12]          pt_n[12]                carry_n[12]
mux2  carry[13]               tie0                    increment_second        ones[13]
mux2  carry_second[13]        tie0                    increment_second        ones[13]
mux2  carry_third[13]         tie0                    increment_second        ones[13]

# BITS 13 TO 23, INVERTED BY A CARRY OUT OF BIT 12
xor2  pt_rounded[13]          word_pt[13]             carry[13]
xor2  pt_rounded[14]          word_pt[14]             carry[13]
xor2  pt_rounded[15]          word_pt[15]             carry[13]
xor2  pt_rounded[16]          word_pt[16]             carry[13]
xor2  pt_rounded[17]          word_pt[17]             carry_second[13]
xor2  pt_rounded[18]          word_pt[18]             carry_second[13]
xor2  pt_rounded[19]          word_pt[19]             carry_second[13]
xor2  pt_rounded[20]          word_pt[20]             carry_second[13]
xor2  pt_rounded[21]          word_pt[21]             carry_third[13]
xor2  pt_rounded[22]          word_pt[22]             carry_third[13]
xor2  pt_rounded[23]          word_pt[23]             carry_third[13]
