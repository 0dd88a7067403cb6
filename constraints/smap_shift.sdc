# ============================================================================
# smap_shift.sdc
# Scan shift mode constraints of the stream mapper
# ============================================================================

# ---------------------------------------------------------------- periods (ps)
set core_clk_period 10000.0
set fh_clk_period   10000.0
set ring_clk_period 10000.0

source constraints/smap_clocks.sdc

# ---------------------------------------------------------------- test controls
# Test mode: test_mode is held high by the tester, which bypasses the reset
# synchronizers.
set_case_analysis 1 [get_ports test_mode]

source constraints/smap_ports.sdc

# ---------------------------------------------------------------- south: scan enable
# scan_en is left free and timed against all three clocks, so that both the
# shift paths and the enable into every scan flop and regional gate are
# checked, as the tester drives it between shift and capture cycles.
set_input_delay {*}$core_outside -max 2000 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0    [get_ports scan_en]
set_input_delay {*}$fh_outside   -max 2000 -add_delay [get_ports scan_en]
set_input_delay {*}$fh_outside   -min 0    -add_delay [get_ports scan_en]
set_input_delay {*}$ring_outside -max 2000 -add_delay [get_ports scan_en]
set_input_delay {*}$ring_outside -min 0    -add_delay [get_ports scan_en]
