# ----------------------------------------------------------------------
# hold_full_period.sdc    Core clock with a full period of hold margin
# ----------------------------------------------------------------------

source constraints/regfile_func.sdc

# One core_clk period of hold uncertainty. Only a path longer than a cycle
# could meet it, so hold fails at SS on any layout.
set_clock_uncertainty -hold 943 [get_clocks core_clk]
