# ============================================================================
# registers.txt
# Register of the patched RTL and the spare flop that holds it
# ============================================================================
# Synthesis names a register after the RTL; the metal-only change builds it
# in a spare flop, whose layout name is fixed with the base layers.
u_ring_node.mute_q[0]                spare_g08_sdfh_0
u_ring_node.mute_q[1]                spare_g08_sdfh_1
u_ring_node.mute_q[2]                spare_g08_sdfh_2
u_ring_node.mute_q[3]                spare_g08_sdfh_3
u_ring_node.transfer_mute_q[0]       spare_g09_sdfh_0
u_ring_node.transfer_mute_q[1]       spare_g09_sdfh_1
u_ring_node.transfer_mute_q[2]       spare_g09_sdfh_2
u_ring_node.transfer_mute_q[3]       spare_g09_sdfh_3
u_ring_node.cfg_mute[0]              spare_g06_sdfh_0
u_ring_node.cfg_mute[1]              spare_g06_sdfh_1
u_ring_node.cfg_mute[2]              spare_g06_sdfh_2
u_ring_node.cfg_mute[3]              spare_g06_sdfh_3
u_precoder_loader.base_mute_q[0][0]  spare_g18_sdfh_0
u_precoder_loader.base_mute_q[0][1]  spare_g18_sdfh_1
u_precoder_loader.base_mute_q[0][2]  spare_g18_sdfh_2
u_precoder_loader.base_mute_q[0][3]  spare_g18_sdfh_3
u_precoder_loader.base_mute_q[1][0]  spare_g24_sdfh_0
u_precoder_loader.base_mute_q[1][1]  spare_g24_sdfh_1
u_precoder_loader.base_mute_q[1][2]  spare_g24_sdfh_2
u_precoder_loader.base_mute_q[1][3]  spare_g24_sdfh_3
u_precoder_loader.base_mute_q[2][0]  spare_g35_sdfh_0
u_precoder_loader.base_mute_q[2][1]  spare_g35_sdfh_1
u_precoder_loader.base_mute_q[2][2]  spare_g35_sdfh_2
u_precoder_loader.base_mute_q[2][3]  spare_g35_sdfh_3
u_beam_tracker.mute_q[0]             spare_g40_sdfh_0
u_beam_tracker.mute_q[1]             spare_g40_sdfh_1
u_beam_tracker.mute_q[2]             spare_g40_sdfh_2
u_beam_tracker.mute_q[3]             spare_g40_sdfh_3
