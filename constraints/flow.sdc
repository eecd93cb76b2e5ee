set constraints_dir [file dirname [file normalize [info script]]]

set clk_period 1111
source $constraints_dir/clk.sdc
source $constraints_dir/axi_clk.sdc

source $constraints_dir/electrical.sdc
source $constraints_dir/derate_aged.sdc

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_clk]
set axi_period [expr {2 * $clk_period}]

source $constraints_dir/link.sdc
source $constraints_dir/home.sdc
source $constraints_dir/axi.sdc
# the AXI inputs also hold against clk's mean arrival, the reference of the shift modes, where scan_en opens the AXI
# clock gate and its registers shift on clk
set_input_delay {*}$core_outside -min 0 -add_delay $axi_inputs
source $constraints_dir/test.sdc
source $constraints_dir/reset.sdc

# scan_en stays free here, unlike the sign-off modes, so that hold is repaired on shift paths into gated branches
set_input_delay {*}$core_outside -max $scan_budget [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
# scan_en only changes while the tester runs clk at the 10 ns shift period, so its paths get nine core cycles here
# and hold stays at the launch edge. The shift and shift_fresh modes time the same paths at their real period.
set_multicycle_path -setup 9 -from [get_ports scan_en]
set_multicycle_path -hold 8 -from [get_ports scan_en]
