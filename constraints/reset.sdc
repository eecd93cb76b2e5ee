set resets [get_ports {rst_core_n rst_axi_n}]
set_input_delay -clock clk 0 $resets

# both resets are asynchronous to clk and enter two-flop synchronizers on clk. Only the wire to the first stage is
# bounded, to one core period in every mode, so that the synchronizers see a pin change within a cycle. rst_core_n
# then acts two or three clk cycles after its pin changes, and rst_axi_n at the first axi_clk edge after its
# synchronizer, two to four clk cycles after its pin falls.
set_max_delay -ignore_clock_latency 1111 -from $resets

# the synchronizer takes any arrival relative to clk, so the first stage has no hold check from the pin
set_false_path -hold -from $resets
