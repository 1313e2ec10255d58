# On-chip variation

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM models have a typical view only, so they are derated by 10% to cover the slow and fast corners.
set_timing_derate -early -cell_delay 0.90 [required_lib_cells */fakeram7_*]
set_timing_derate -late -cell_delay 1.10 [required_lib_cells */fakeram7_*]
