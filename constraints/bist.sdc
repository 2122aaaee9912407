set core_period 8.333
set link_period 20.0
set spi_period 50.0
source constraints/clocks.sdc
source constraints/functional.sdc

# memory BIST mode
# the functional mode with bist_en held high, which starts and keeps the March test running
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports bist_en]
