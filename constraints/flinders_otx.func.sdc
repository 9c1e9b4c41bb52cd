# ============================================================================
# flinders_otx.func.sdc    Top level, functional mode
# ============================================================================
# Times are in ps and loads in fF, the units of the ASAP7 libraries. The four
# chains are hardened blocks, timed here by their Liberty views.

# Synthesis either keeps the hierarchy (u_clocks/u_half_mux) or flattens it
# into dotted instance names (u_clocks.u_half_mux), so both spellings are tried.
proc otx_leaf_pin {path} {
    set pins [get_pins -quiet $path]
    if {[llength $pins] == 0} {
        set pins [get_pins [string map {/ .} [file dirname $path]]/[file tail $path]]
    }
    return $pins
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name sym    -period 909  [get_ports clk_sym]
create_clock -name fabric -period 5000 [get_ports clk_fabric]

# The divider outputs are sym flops, so each clock is defined after its
# divider, on the scan mux, where the tree builder can start a branch. Both
# dividers rise on the same sym edge. The mux select is the scan_mode port,
# held by case analysis, so the divider flop is the only register behind the
# mux output and the clocks need no -combinational master.
create_generated_clock -name half -source [get_ports clk_sym] -divide_by 2 \
    [otx_leaf_pin u_clocks/u_half_mux/u_mux/Y]
create_generated_clock -name quarter -source [get_ports clk_sym] -divide_by 4 \
    [otx_leaf_pin u_clocks/u_quarter_mux/u_mux/Y]

set_clock_uncertainty -setup 27.3  [get_clocks sym]
set_clock_uncertainty -hold  8.0   [get_clocks sym]
set_clock_uncertainty -setup 54.6  [get_clocks half]
set_clock_uncertainty -hold  8.0   [get_clocks half]
set_clock_uncertainty -setup 109.1 [get_clocks quarter]
set_clock_uncertainty -hold  8.0   [get_clocks quarter]
set_clock_uncertainty -setup 150.0 [get_clocks fabric]
set_clock_uncertainty -hold  8.0   [get_clocks fabric]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# In functional mode the scan muxes pass the functional clocks, the reset
# synchronizers are active and the scan flops take their functional data.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The grid register files and the precoding RAMs have a typical view only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets, from the mean clock arrival
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

# The budgets count from the mean arrival of the top's own registers, as the
# top's sign-off reads it with the chains as hardened blocks. Flat timing
# links the chains' registers in, and defines this procedure before it
# reads this file, so that the reference stays the same register. The
# layout flow defines it to pick the reference at the corners of one mode.
if {[info commands otx_port_reference] eq ""} {
    proc otx_port_reference {clock} { at_mean_arrival $clock }
}

# West: coded-bit link on quarter
set link_inputs [get_ports {cb_data* cb_valid cb_last cb_end}]
set link_outputs [get_ports {cb_ready cb_phase}]
set outside [otx_port_reference quarter]
set_input_delay  {*}$outside -max 1640 $link_inputs
set_input_delay  {*}$outside -min 0    $link_inputs
set_output_delay {*}$outside -max 1640 $link_outputs
set_output_delay {*}$outside -min 0    $link_outputs

# West: sync from the clock controller on sym
set outside [otx_port_reference sym]
set_input_delay {*}$outside -max 360 [get_ports sync]
set_input_delay {*}$outside -min 0   [get_ports sync]

# North: AHB-Lite on fabric
set bus_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready}]
set bus_outputs [get_ports {hrdata* hreadyout hresp}]
set outside [otx_port_reference fabric]
set_input_delay  {*}$outside -max 2000 $bus_inputs
set_input_delay  {*}$outside -min 0    $bus_inputs
set_output_delay {*}$outside -max 2000 $bus_outputs
set_output_delay {*}$outside -min 0    $bus_outputs

# East: converter buses and their phase on half
set east_outputs [get_ports {tx*_iq* tx*_valid tx_phase}]
set outside [otx_port_reference half]
set_output_delay {*}$outside -max 910 $east_outputs
set_output_delay {*}$outside -min 0   $east_outputs

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# rst_n clears only the two flops of the sym reset synchronizer. Its release
# is resynchronized there, so only the wire delay is bounded, to one sym cycle.
set_max_delay 909 -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer resolves the release, so no hold relation to sym exists.
set_false_path -hold -from [get_ports rst_n]

# rst_fabric_n clears only the fabric reset synchronizer, whose output the AHB
# slave takes through two more flops. Only the wire delay is bounded, to one
# fabric cycle.
set_max_delay 5000 -ignore_clock_latency -from [get_ports rst_fabric_n]
# The synchronizer resolves the release, so no hold relation to fabric exists.
set_false_path -hold -from [get_ports rst_fabric_n]

# ----------------------------------------------------------------------------
# Fabric crossings
# ----------------------------------------------------------------------------
# AHB requests reach half through a two-flop synchronizer on the request
# level, and the address, command and write data are held from the request
# until the acknowledge returns. The bound of one half cycle makes the held
# fields settle before the synchronized request is seen.
set_max_delay 1818 -ignore_clock_latency -from [get_clocks fabric] -to [get_clocks half]
# The request synchronizer and the held fields have no hold relation to fabric.
set_false_path -hold -from [get_clocks fabric] -to [get_clocks half]

# The acknowledge level and the read data come back the same way, through a
# two-flop synchronizer in fabric, with the read data held until the request
# falls. One half cycle is well inside the two fabric cycles of the
# synchronizer.
set_max_delay 1818 -ignore_clock_latency -from [get_clocks half] -to [get_clocks fabric]
# The acknowledge synchronizer and the held read data have no hold relation to half.
set_false_path -hold -from [get_clocks half] -to [get_clocks fabric]

# The AHB slave learns of a core reset through a two-flop synchronizer on the
# synchronized reset level. It is bounded like the handshake.
set_max_delay 1818 -ignore_clock_latency -from [get_clocks sym] -to [get_clocks fabric]
# The reset level synchronizer has no hold relation to sym.
set_false_path -hold -from [get_clocks sym] -to [get_clocks fabric]

# ----------------------------------------------------------------------------
# Chain boundary
# ----------------------------------------------------------------------------
# The chain's Liberty view times every pin against its clk_sym pin, but the
# cfg_* and tone_* pins are captured by the chain's half clock, which rises
# with the top's half clock on every second sym edge. Only the top's half
# registers drive these pins. Their capture edge is therefore the second sym
# edge after the launch, and hold stays on the launch edge. The testbench
# checks on every run that all dividers keep their phase, and flat timing
# across both levels (flinders_otx.flat.sdc) times these paths on the true
# clocks.
set_multicycle_path -setup -end 2 -through [get_pins {u_chain*/cfg_* u_chain*/tone_*}] -to [get_clocks sym]
# Hold returns to the launch edge, as between two half registers.
set_multicycle_path -hold  -end 1 -through [get_pins {u_chain*/cfg_* u_chain*/tone_*}] -to [get_clocks sym]

# The tx_* pins come from the chains' half port registers, which launch on
# every second sym edge, in phase with the top's half clock that captures the
# tx ports. The launch edge is therefore one sym cycle earlier than the view
# suggests, and hold stays on the capture edge. The same testbench check and
# flat timing back this exception.
set_multicycle_path -setup -start 2 -through [get_pins u_chain*/tx_*] -to [get_clocks half]
# Hold stays on the capture edge, as between two half registers.
set_multicycle_path -hold  -start 1 -through [get_pins u_chain*/tx_*] -to [get_clocks half]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# Scan data is ignored while scan_en is low, and the top's own scan chains
# start and end in every clock domain, fabric included. The scan ports are
# therefore timed in shift mode and only bounded here, like static pins.
set_max_delay 909 -ignore_clock_latency -from [get_ports scan_in*]
# A static input has no hold relation to any clock.
set_false_path -hold -from [get_ports scan_in*]

# The last register of a chain drives its scan output, which nothing reads
# in this mode.
set_max_delay 909 -ignore_clock_latency -to [get_ports scan_out*]
# A static output has no hold relation to any clock.
set_false_path -hold -to [get_ports scan_out*]
