# cnc func mode, 1.10 GHz speed grade: the 1.00 GHz grade's constraints with the grade's core period
set constraints_dir [file dirname [info script]]
source [file join $constraints_dir cnc_1100mhz.tcl]
source [file join $constraints_dir cnc_func.sdc]
unset cnc_core_func_period
