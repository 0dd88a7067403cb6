# ============================================================================
# registers.txt
# Register of the patched RTL and the spare flop that holds it
# ============================================================================
# Synthesis names a register after the RTL; the metal-only change builds it
# in a spare flop, whose layout name is fixed with the base layers.
u_ring_node.immediate_q[0]             spare_g05_sdfh_0
u_ring_node.immediate_q[1]             spare_g05_sdfh_1
u_ring_node.immediate_q[2]             spare_g05_sdfh_2
u_ring_node.immediate_q[3]             spare_g05_sdfh_3
u_ring_node.transfer_immediate_q[0]    spare_g06_sdfh_0
u_ring_node.transfer_immediate_q[1]    spare_g06_sdfh_1
u_ring_node.transfer_immediate_q[2]    spare_g06_sdfh_2
u_ring_node.transfer_immediate_q[3]    spare_g06_sdfh_3
u_ring_node.cfg_immediate[0]           spare_g04_sdfh_0
u_ring_node.cfg_immediate[1]           spare_g04_sdfh_1
u_ring_node.cfg_immediate[2]           spare_g04_sdfh_2
u_ring_node.cfg_immediate[3]           spare_g04_sdfh_3
