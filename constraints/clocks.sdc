# periods come from the mode file

# core clock from the north pad
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# link clock forwarded by the framer on the west edge
create_clock -name link_clk -period $link_period [get_ports link_clk]
set_clock_uncertainty -setup [expr {0.03 * $link_period}] [get_clocks link_clk]
set_clock_uncertainty -hold 0.05 [get_clocks link_clk]

# link clock forwarded again through its east pad, so transmit data is timed at the tx_clk pin
create_generated_clock -name tx_clk -source [get_ports link_clk] -divide_by 1 [get_ports tx_clk]
set_clock_uncertainty -setup [expr {0.03 * $link_period}] [get_clocks tx_clk]
set_clock_uncertainty -hold 0.05 [get_clocks tx_clk]

# SPI clock from the host, north edge
create_clock -name spi_sclk -period $spi_period [get_ports spi_sclk]
set_clock_uncertainty -setup [expr {0.03 * $spi_period}] [get_clocks spi_sclk]
set_clock_uncertainty -hold 0.05 [get_clocks spi_sclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# fanout limit of the cell library, stated here so that design repair keeps to it
set_max_fanout 8 [current_design]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# board drivers and loads on every pad
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# asynchronous reset
# rst_n is asserted without a clock and released through a synchronizer in each domain,
# so its pad-to-register delay is bounded rather than timed against a clock
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# status outputs
# irq_n, bist_done and bist_fail are levels that the host samples on its own clock,
# so only their delay from the register to the pad is bounded
set_max_delay 8.0 -ignore_clock_latency -to [get_ports {irq_n bist_done bist_fail}]
set_false_path -hold -to [get_ports {irq_n bist_done bist_fail}]
