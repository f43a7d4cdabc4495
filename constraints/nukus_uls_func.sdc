# Nukus-ULS functional mode (times in ps, loads in fF)

# clk_core
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# clk_cfg
# The chip clock controller divides clk_core by two and delivers it in phase on its own port.
# Both clocks start at 0, so cfg-to-core and core-to-cfg paths are timed as synchronous, both ways.
create_clock -name clk_cfg -period 2000 -waveform {0 1000} [get_ports clk_cfg]
set_clock_uncertainty -setup 60 [get_clocks clk_cfg]
set_clock_uncertainty -hold 10 [get_clocks clk_cfg]

# clk_mac
create_clock -name clk_mac -period 2500 [get_ports clk_mac]
set_clock_uncertainty -setup 75 [get_clocks clk_mac]
set_clock_uncertainty -hold 10 [get_clocks clk_mac]

# clk_tx
create_clock -name clk_tx -period 12500 [get_ports clk_tx]
set_clock_uncertainty -setup 375 [get_clocks clk_tx]
set_clock_uncertainty -hold 10 [get_clocks clk_tx]

# Test controls
# Scan shift and the reset bypass are off in functional mode.
set_case_analysis 0 [get_ports scan_mode]
# Scan shift is off in functional mode, so every scan flop takes its D input.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [get_ports {mac_* cfg_* scan_out*} -filter "direction == output"]
set_load 8 [get_ports tx_* -filter "direction == output"]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# MAC stream, west edge
set mac_inputs [get_ports mac_* -filter "direction == input"]
set mac_outputs [get_ports mac_* -filter "direction == output"]
set outside [at_mean_arrival clk_mac]
set_input_delay {*}$outside -max 1000 $mac_inputs
set_input_delay {*}$outside -min 0 $mac_inputs
set_output_delay {*}$outside -max 1000 $mac_outputs
set_output_delay {*}$outside -min 0 $mac_outputs

# AXI4-Lite, north edge
set cfg_inputs [get_ports cfg_* -filter "direction == input"]
set cfg_outputs [get_ports cfg_* -filter "direction == output"]
set outside [at_mean_arrival clk_cfg]
set_input_delay {*}$outside -max 1100 $cfg_inputs
set_input_delay {*}$outside -min 0 $cfg_inputs
set_output_delay {*}$outside -max 1100 $cfg_outputs
set_output_delay {*}$outside -min 0 $cfg_outputs

# RF samples and sample count, east edge
set tx_inputs [get_ports tx_* -filter "direction == input"]
set tx_outputs [get_ports tx_* -filter "direction == output"]
set outside [at_mean_arrival clk_tx]
set_input_delay {*}$outside -max 5000 $tx_inputs
set_input_delay {*}$outside -min 0 $tx_inputs
set_output_delay {*}$outside -max 5000 $tx_outputs
set_output_delay {*}$outside -min 0 $tx_outputs

# Scan chain ends, south edge
# The chains start and end on clk_core flops. The ports carry no data in this mode and get
# half a core period, so that the chain ends stay constrained.
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 500 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Resets
# Each raw reset reaches the first stage of its domain's two-stage synchronizer, whose second
# stage resets every register of the domain on one edge, and the gates of its own ready and
# valid outputs. rst_core_n also reaches a two-stage sample in clk_mac that holds mac_tready low
# through a core reset. The pins are asynchronous, so bound their paths to one core period and
# drop the hold check. The zero input delay only gives each first stage a launch clock, so that
# it is no unconstrained endpoint. The bound replaces the cycle check.
set reset_ports [get_ports {rst_core_n rst_cfg_n rst_mac_n rst_tx_n}]
set_input_delay 0 {*}[at_mean_arrival clk_core] [get_ports rst_core_n]
set_input_delay 0 {*}[at_mean_arrival clk_cfg] [get_ports rst_cfg_n]
set_input_delay 0 {*}[at_mean_arrival clk_mac] [get_ports rst_mac_n]
set_input_delay 0 {*}[at_mean_arrival clk_tx] [get_ports rst_tx_n]
set_max_delay 1000 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# Reset feedthroughs
# Every ready and valid output drops through one gate as soon as its domain's reset asserts.
# These bounds add one core period to the port's output budget, which the path-delay check
# subtracts again, so the feedthrough itself gets 1,000 ps.
set_max_delay 2000 -ignore_clock_latency -from [get_ports rst_mac_n] -to $mac_outputs
# mac_tready also drops with rst_core_n, bounded as above.
set_max_delay 2000 -ignore_clock_latency -from [get_ports rst_core_n] -to [get_ports mac_tready]
# The AXI ready, valid and interrupt outputs drop with rst_cfg_n, bounded as above.
set_max_delay 2100 -ignore_clock_latency -from [get_ports rst_cfg_n] -to $cfg_outputs
# tx_valid drops with rst_tx_n, bounded as above.
set_max_delay 6000 -ignore_clock_latency -from [get_ports rst_tx_n] -to $tx_outputs

# MAC crossings
# clk_mac is asynchronous to clk_core. The Gray-pointer FIFO and the request and status
# handshakes cross through synchronizers, so each crossing is bounded to one core period
# and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_mac] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_mac] -to [get_clocks clk_core]
# Core side of the MAC FIFO and handshakes, bounded as above.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_mac]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_mac]

# RF crossings
# clk_tx is asynchronous to clk_core. The output FIFO and the release-count handshake cross
# through synchronizers, so each crossing is bounded to one core period and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_tx]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_tx]
# Read pointer and acknowledge back into clk_core, bounded as above.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_tx] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_tx] -to [get_clocks clk_core]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM macros have a typical view only, so they get twice the margin of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_256x32 */fakeram7_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_256x32 */fakeram7_128x64}]
