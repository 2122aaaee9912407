set core_period 8.333
set link_period 20.0
set spi_period 50.0
source constraints/clocks.sdc
source constraints/functional.sdc

# functional mode
# scan and BIST controls are held inactive, as the board ties them in normal operation
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports bist_en]
