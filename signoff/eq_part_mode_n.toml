# Partition power in mode N
include = "signoff/eq_part.toml"

# Activity of the bench's mode N load run, timed in func_n
[power]
mode = "func_n"
workload = "test=load_n"
