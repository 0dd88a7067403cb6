# ============================================================================
# grade_func_period_expr.sdc
# Functional constraints with the period as an expression
# ============================================================================
# smap_func.sdc with its period line written as the 1597.44 MHz clock's
# expression, which the speed grade's period substitution must refuse.

# ---------------------------------------------------------------- periods (ps)
set core_clk_period [expr {1e6 / 1597.44}]
set fh_clk_period   2560.0
set ring_clk_period 10000.0

source constraints/smap_clocks.sdc

# ---------------------------------------------------------------- test controls
# Functional mode: test_mode is tied low by the system.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan_en is held low, so every scan flop takes D and every
# regional gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

source constraints/smap_ports.sdc

# ---------------------------------------------------------------- resets
# With test_mode low, each reset pin reaches the logic only through the
# asynchronous set and clear of its synchronizer: the test bypass at the
# synchronizer's output then passes the second stage alone. Synthesis builds
# that multiplexer glitch-free, with a consensus term of the pin and the
# second stage that case analysis cannot close, though with test_mode low
# the term only repeats the second stage. No register's data input depends
# on a reset pin in this mode (proved by make reset-bypass), so those paths
# are false. The release into the synchronizers stays bounded above.
foreach reset_pin {core_rst_n fh_rst_n ring_rst_n} {
  set_false_path -from [get_ports $reset_pin] -to [all_registers -data_pins]
}

# ---------------------------------------------------------------- south: scan chains
# The chains shift only with scan_en high, which this mode excludes, so no
# value from scan_in is ever taken.
set_false_path -from [get_ports {scan_in[*]}]
# scan_out is read by the tester only in shift mode.
set_false_path -to [get_ports {scan_out[*]}]
