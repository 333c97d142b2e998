# Shift at 100 MHz with scan_en free and the gated flop's scan input cut (ps)

set_units -time ps
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_input_delay -clock core_clk 0 [get_ports {scan_en enable d scan_in}]
set_output_delay -clock core_clk 0 [get_ports scan_out]

# A chain link cut by an exception, as the check must catch
set_false_path -to [get_pins u_gated/SI]
