# Top power in mode N
include = "signoff/eq_top.toml"

# Activity of the bench's mode N load run, timed in func_n. Each partition
# counts with the power of its own mode N run (signoff/eq_part_mode_n.toml),
# because its default would be its func_h sign-off figure.
[power]
mode = "func_n"
workload = "test=load_n"
macro_mw.eq_part = 18.28
