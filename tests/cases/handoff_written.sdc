# generated-by: a writer 1.0
# libraries: slow.lib -corner slow, fast.lib -corner fast
###############################################################################
# Created by write_sdc
###############################################################################
current_design foyer_ftu
create_clock -name core_clk -period 709.000 [get_ports {core_clk}]
set_input_delay 320.000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_a/CLK}] [get_ports {ing_valid}]
set_max_delay -ignore_clock_latency\
    -from [get_ports {core_rst_n}] 709.000
set_max_delay -ignore_clock_latency\
    -from [get_ports {desc_rst_n}] 4000.000
set_driving_cell -library slow_lib -lib_cell BUFx2_ASAP7_75t_R -pin {Y} [get_ports {ing_valid}]
set_timing_derate -cell_delay -early 0.900 [get_lib_cells {fakeram/fakeram}]
set_timing_derate -cell_delay -early 0.900 [get_lib_cells {fakeram/fakeram}]
