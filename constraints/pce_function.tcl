# pce functional ports and crossings

# sample interface on the core clock
set core_period [get_property [get_clocks $core_clock] period]
set sample_budget [expr {0.65 * $core_period}]
set sample_inputs [get_ports {smp_valid smp_frame*}]
set sample_outputs [get_ports smp_range*]
set outside [at_mean_arrival $core_clock]
set_input_delay {*}$outside -max $sample_budget $sample_inputs
set_input_delay {*}$outside -min 0.0 $sample_inputs
set_output_delay {*}$outside -max $sample_budget $sample_outputs
set_output_delay {*}$outside -min 0.0 $sample_outputs

# single-port SRAM reads
# Each read starts at its SRAM's clock pin, because synthesis takes a startpoint only at a register or its
# clock pin, and the SRAM launches nothing but A_DOUT from there.
set delay0_clock [get_pins u_delay0.macro/A_CLK]
set delay1_clock [get_pins u_delay1.macro/A_CLK]
set delay2_clock [get_pins u_delay2.macro/A_CLK]
set sine_clock [get_pins u_sine.macro/A_CLK]
set read_low [get_pins {u_delay_line.read_low*/D}]
set read_middle [get_pins {u_delay_line.read_middle*/D}]
set read_high [get_pins {u_delay_line.read_high*/D}]
set table_word [get_pins {u_phase.table_word*/D}]
# The read flops load at the second edge after the read, since the access fills most of a 144 MHz period. The
# delay line asserts each read gate shut in the cycle after a read and open in the next, and each SRAM
# wrapper asserts a free cycle after every access, so read_low has two periods.
set_multicycle_path -setup 2 -from $delay0_clock -to $read_low
# Its hold check stays at the read edge.
set_multicycle_path -hold 1 -from $delay0_clock -to $read_low
# The same two periods for read_middle, under the same assertions.
set_multicycle_path -setup 2 -from $delay1_clock -to $read_middle
# Its hold check stays at the read edge.
set_multicycle_path -hold 1 -from $delay1_clock -to $read_middle
# The same two periods for read_high, under the same assertions.
set_multicycle_path -setup 2 -from $delay2_clock -to $read_high
# Its hold check stays at the read edge.
set_multicycle_path -hold 1 -from $delay2_clock -to $read_high
# The phase unit loads the sine table's word at the second edge after each read, sample or configuration, and
# asserts it like the delay line. The table's wrapper asserts the free cycle after each access.
set_multicycle_path -setup 2 -from $sine_clock -to $table_word
# Its hold check stays at the read edge.
set_multicycle_path -hold 1 -from $sine_clock -to $table_word

# packet links on clk_fab
set link_inputs [get_ports {pkt_rx_valid pkt_rx_data* pkt_rx_last pkt_tx_ready}]
set link_outputs [get_ports {pkt_rx_ready pkt_tx_valid pkt_tx_data* pkt_tx_last}]
set outside [at_mean_arrival clk_fab]
set_input_delay {*}$outside -max 4.0 $link_inputs
set_input_delay {*}$outside -min 0.0 $link_inputs
set_output_delay {*}$outside -max 4.0 $link_outputs
set_output_delay {*}$outside -min 0.0 $link_outputs

# asynchronous inputs
set async_inputs [get_ports {rst_core_n rst_fab_n mode_prec}]
# The resets and mode_prec enter through two-flop synchronizers. Bound them to one clk_wide period.
set_max_delay -ignore_clock_latency -from $async_inputs $wide_period
# Their synchronizers take any arrival, so they have no hold check.
set_false_path -hold -from $async_inputs

# core and fabric trees
# Gray pointers, toggles, held words and holds cross between the trees through synchronizers.
# Bound each path to one period of its launching clock, so a Gray pointer never shows two steps at once.
set_max_delay -ignore_clock_latency -from [get_clocks $core_clock] -to [get_clocks clk_fab] $core_period
# The same crossings from the fabric tree into the core.
set_max_delay -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks $core_clock] 10.0
# The synchronizers take any arrival, so these crossings have no hold check.
set_false_path -hold -from [get_clocks $core_clock] -to [get_clocks clk_fab]
# The same for the fabric tree into the core.
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks $core_clock]

# clock entry
# The gate enables cross between the source clocks through the entry's own synchronizers.
set_max_delay -ignore_clock_latency -from [get_clocks clk_wide] -to [get_clocks clk_prec] $wide_period
# The PREC side's enable reaches the WIDE side's synchronizer, and in WIDE the core's mode synchronizer.
set_max_delay -ignore_clock_latency -from [get_clocks clk_prec] -to [get_clocks clk_wide] 12.207
# The entry's synchronizers take any arrival.
set_false_path -hold -from [get_clocks clk_wide] -to [get_clocks clk_prec]
# The same for the PREC side's enable.
set_false_path -hold -from [get_clocks clk_prec] -to [get_clocks clk_wide]

# scan ports
# Bound the scan ports only once the chains reach them, because an exception that matches no path is an error.
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set scan_nets [get_nets -quiet {scan_in[*]}]
if {[llength $scan_nets] && [llength [get_pins -quiet -of_objects $scan_nets]]} {
  # The chains shift only in test modes, yet scan_in reaches the first flops' scan data pins. Bound it to one
  # clk_wide period.
  set_max_delay -ignore_clock_latency -from $scan_inputs $wide_period
  # The scan data pins ignore scan_in while scan_en is 0, so it has no hold check.
  set_false_path -hold -from $scan_inputs
  # The last flop of each chain drives scan_out, which the tester reads only in test modes.
  set_max_delay -ignore_clock_latency -to $scan_outputs $wide_period
}
