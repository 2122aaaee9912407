set core_period 8.333
set link_period 20.0
set spi_period 50.0
source constraints/clocks.sdc
source constraints/functional.sdc

# memory BIST mode
# The functional mode with bist_en high. Its rising edge starts one run of eight passes, and
# holding it high does not repeat the run.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports bist_en]
