# Detector macro with clk_core at 600 ps

set ::core_period 600
source constraints/asd_top.func.sdc
