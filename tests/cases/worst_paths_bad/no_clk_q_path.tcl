# every path into clk_q is cut, so the worst-path report must fail on that clock
set_false_path -to [get_clocks clk_q]
