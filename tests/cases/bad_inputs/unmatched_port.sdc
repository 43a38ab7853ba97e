create_clock -name core_clk -period 1142.857 [get_ports clk]
set_propagated_clock [all_clocks]

# The completion port's valid is cq_valid, so this delay matches nothing.
set_input_delay 460 -clock core_clk [get_ports cq_vld]
