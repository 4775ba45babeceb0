# a budget on a port that the design lacks
set_input_delay -clock clk_core -max 1.0 [get_ports s_box_tready]
