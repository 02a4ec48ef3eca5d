# Flow settings shared by every level

# Tools
THREADS  := 4
YOSYS    ?= yosys
OPENROAD ?= openroad
PYTHON   ?= python3

# Synthesis
CLOCK_PERIOD_PS := 1040
ABC_DRIVER  := BUFx2_ASAP7_75t_L
ABC_LOAD_FF := 3.898
TIE_HI      := TIEHIx1_ASAP7_75t_L H
TIE_LO      := TIELOx1_ASAP7_75t_L L
MIN_BUFFER  := BUFx2_ASAP7_75t_L A Y
