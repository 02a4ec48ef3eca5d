# ROW with a clock path slew limit of 40 ps

source constraints/asd_row.func.sdc

# Hold every pin of the tree to 40 ps, under the 60 ps that the level's own
# constraints set, which the tree exceeds at SS
set_max_transition -clock_path 40 [get_clocks clk_core]
