# SPEED GRADE 140
# clk_smp at 140 x 1.023 MHz, rounded down to 6.982 ns. Port delays and uncertainties keep their values.
set clk_smp_period 6.982
source constraints/func.sdc
