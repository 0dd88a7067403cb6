# Bad case of make immediate-excepted-paths: a false path through the buffer
# that carries chain 0's immediate mute to its sample gates. The verdicts
# must fail on it as an excepted path of the change outside the expected
# classes.
# expect: spare_g21_buf_0
set_false_path -through [get_pins spare_g21_buf_0/Y]
