# ROW with a clock path slew limit of 100 ps

source constraints/asd_row.func.sdc

# Hold every pin of the tree to 100 ps, which the register leaves and the
# register file branch exceed at SS
set_max_transition -clock_path 100 [get_clocks clk_core]
