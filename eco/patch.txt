# Release 1.4.1: metal-only change of release 1.4's routed top (doc/eco.rst)
#
# instance                             pin  old net                  new net
#
# ID[7:0] from 0x01 to 0x02: bit 0 to its tie-low cell, bit 1 to its tie-high cell. Each pair
# swaps its two nets, so that the cell left open keeps a net of its own as in the base.
u_apb.u_revision.g_bit\[0\].u_hi       H    u_apb.revision\[0\]      _21698_
u_apb.u_revision.g_bit\[0\].u_lo       L    _21698_                  u_apb.revision\[0\]
u_apb.u_revision.g_bit\[1\].u_lo       L    u_apb.revision\[1\]      _21704_
u_apb.u_revision.g_bit\[1\].u_hi       H    _21704_                  u_apb.revision\[1\]
#
# done_data[12:11] loads entry_slice with the done event: D = load ? port : D_old, where the
# base's AND2 already gives ~load & Q (net3523 is ~load). An AOI21 and an inverter a bit:
# D = ~AOI21(load, port, ~load & Q)
spare_15_INVx2_0                       A    spare_15_tie_net         net3523
spare_15_INVx2_0                       Y    -                        eco_done_load
#
# bit 11 from entry_slice[0] (its QN is _04358_), cluster 13
spare_13_INVx2_0                       A    spare_13_tie_net         _04358_
spare_13_INVx2_0                       Y    -                        eco_port_0
spare_13_AOI21x1_0                     A1   spare_13_tie_net         eco_done_load
spare_13_AOI21x1_0                     A2   spare_13_tie_net         eco_port_0
spare_13_AOI21x1_0                     B    spare_13_tie_net         _16315_
spare_13_AOI21x1_0                     Y    -                        eco_done_11_n
spare_13_INVx2_1                       A    spare_13_tie_net         eco_done_11_n
spare_13_INVx2_1                       Y    -                        eco_done_11
u_table.done_data_q\[11\]$_DFFE_PP_    D    _16315_                  eco_done_11
#
# bit 12 from entry_slice[1] (its QN is _04359_), cluster 15
spare_15_INVx2_1                       A    spare_15_tie_net         _04359_
spare_15_INVx2_1                       Y    -                        eco_port_1
spare_15_AOI21x1_0                     A1   spare_15_tie_net         eco_done_load
spare_15_AOI21x1_0                     A2   spare_15_tie_net         eco_port_1
spare_15_AOI21x1_0                     B    spare_15_tie_net         _16316_
spare_15_AOI21x1_0                     Y    -                        eco_done_12_n
spare_15_INVx2_2                       A    spare_15_tie_net         eco_done_12_n
spare_15_INVx2_2                       Y    -                        eco_done_12
u_table.done_data_q\[12\]$_DFFE_PP_    D    _16316_                  eco_done_12
