# Times in ps

# SPEED GRADE
# mc_clk at 1.1 GHz. The port budgets are 40, 45 and 55% of the period, as at
# 1.0 GHz, because the protection pipeline and the MAC engine run on mc_clk.
set mc_clk_period 909
set pipeline_input_budget 364
set pipeline_output_budget 409
set mac_engine_budget 500

# FUNCTIONAL CONSTRAINTS
source [file join [file dirname [info script]] func.sdc]
