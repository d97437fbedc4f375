# REGISTER ARRAYS
# Arrays are mapped to flip-flops here, before synthesis widens or shares their words, so that every
# element keeps the name it has in the RTL. Left to the memory passes, queue_sample[1][9] comes out as
# queue_sample[0][40] and the comparison with the RTL finds no partner for it. The sine tables, which
# the front end turns into ROMs, stay memories.
memory_collect
memory_map {t:$mem_v2} {n:*proc_rom*} %d
