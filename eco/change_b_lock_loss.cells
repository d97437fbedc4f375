# CLEARING WRITE, SHARED
inv   index_n[0]              index_q[0]
nand2 status_index_n          index_q[1]              index_n[0]
nand2 write_strobe_n          register_write_q        strobe[2]
nor2  status_clear            status_index_n          write_strobe_n

# STATUS READ, SHARED
nor2  idle_or_last_n          state_idle              state_error_last
nor2  no_error_or_wait        state_error_first       state_settings_wait
nand2 byte_or_even            hsize[0]                haddr[0]
nor2  word_address            haddr[0]                haddr[1]
mux2  word_size               word_address            tie0                    hsize[0]
mux2  size_aligned            byte_or_even            word_size               hsize[1]
mux2  aligned                 size_aligned            tie0                    hsize[2]
nor2  take_status             take_n                  status_n
mux2  page_aligned            tie0                    aligned                 page
nand2 status_page_n           take_status             page_aligned
nor2  status_taken            status_page_n           idle_or_last_n
nand2 status_read_n           status_taken            no_error_or_wait

# LANE 0 LOSS
nand2 held_enabled_n[0]       enable_q[0]             lock_held_q[0]
nor2  fall[0]                 held_enabled_n[0]       lock_sync[0]
nand2 held_enabled_n[1]       enable_q[1]             lock_held_q[1]
nor2  fall[1]                 held_enabled_n[1]       lock_sync[1]
nand2 held_enabled_n[2]       enable_q[2]             lock_held_q[2]
nor2  fall[2]                 held_enabled_n[2]       lock_sync[2]
nand2 held_enabled_n[3]       enable_q[3]             lock_held_q[3]
nor2  fall[3]                 held_enabled_n[3]       lock_sync[3]
nand2 held_enabled_n[4]       enable_q[4]             lock_held_q[4]
nor2  fall[4]                 held_enabled_n[4]       lock_sync[4]
nand2 held_enabled_n[5]       enable_q[5]             lock_held_q[5]
nor2  fall[5]                 held_enabled_n[5]       lock_sync[5]
nor2  fall_pair_n[0]          fall[0]                 fall[1]
nor2  fall_pair_n[1]          fall[2]                 fall[3]
nor2  fall_pair_n[2]          fall[4]                 fall[5]
nand2 fall_four[0]            fall_pair_n[0]          fall_pair_n[1]
inv   fall_two[0]             fall_pair_n[2]
nor2  loss_set_n[0]           fall_four[0]            fall_two[0]
nand2 clear_n[0]              status_clear            hwdata[16]
nand2 kept_n[0]               loss_q[0]               clear_n[0]
nand2 loss_next[0]            kept_n[0]               loss_set_n[0]
flop  loss_q[0]               loss_next[0]
inv   kept[0]                 kept_n[0]
mux2  hrdata_next[16]         kept[0]                 hrdata_d[16]            status_read_n

# LANE 1 LOSS
nand2 held_enabled_n[6]       enable_q[6]             lock_held_q[6]
nor2  fall[6]                 held_enabled_n[6]       lock_sync[6]
nand2 held_enabled_n[7]       enable_q[7]             lock_held_q[7]
nor2  fall[7]                 held_enabled_n[7]       lock_sync[7]
nand2 held_enabled_n[8]       enable_q[8]             lock_held_q[8]
nor2  fall[8]                 held_enabled_n[8]       lock_sync[8]
nand2 held_enabled_n[9]       enable_q[9]             lock_held_q[9]
nor2  fall[9]                 held_enabled_n[9]       lock_sync[9]
nand2 held_enabled_n[10]      enable_q[10]            lock_held_q[10]
nor2  fall[10]                held_enabled_n[10]      lock_sync[10]
nand2 held_enabled_n[11]      enable_q[11]            lock_held_q[11]
nor2  fall[11]                held_enabled_n[11]      lock_sync[11]
nor2  fall_pair_n[3]          fall[6]                 fall[7]
nor2  fall_pair_n[4]          fall[8]                 fall[9]
nor2  fall_pair_n[5]          fall[10]                fall[11]
nand2 fall_four[1]            fall_pair_n[3]          fall_pair_n[4]
inv   fall_two[1]             fall_pair_n[5]
nor2  loss_set_n[1]           fall_four[1]            fall_two[1]
nand2 clear_n[1]              status_clear            hwdata[17]
nand2 kept_n[1]               loss_q[1]               clear_n[1]
nand2 loss_next[1]            kept_n[1]               loss_set_n[1]
flop  loss_q[1]               loss_next[1]
inv   kept[1]                 kept_n[1]
mux2  hrdata_next[17]         kept[1]                 hrdata_d[17]            status_read_n
