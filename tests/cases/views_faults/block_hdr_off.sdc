create_clock -name pix_clk -period 6.667 [get_ports pix_clk]
create_clock -name pm_clk -period 40 [get_ports pm_clk]
set_input_delay 3.0 -clock pix_clk [get_ports {a_in[0]}]
set_output_delay 2.7 -clock pix_clk [get_ports {b_out[0]}]
