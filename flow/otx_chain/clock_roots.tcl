# ============================================================================
# clock_roots.tcl    Chain clock roots ahead of the tree builder
# ============================================================================

source [file join [file dirname $::env(DESIGN_CONFIG)] .. common clock_tree.tcl]

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Clock wires are estimated as routed on M5, not by the platform's
# average of 51 ohm/um.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Memories off the clock nets
# ----------------------------------------------------------------------------

set ::macro_clock_pins [clock_detach_macros {wclk rclk clk}]
utl::info FLW 951 "clock_roots: [llength $::macro_clock_pins] memory clock pins detached"

# ----------------------------------------------------------------------------
# sym root
# ----------------------------------------------------------------------------

# The divider flops tap the pin's net through a buffer of their own, so
# the divider is clocked ahead of every branch of the sym tree. All other
# sym loads move behind a root buffer, whose net the tree builder takes as
# the root of the sym tree. The scan input of the half mux stays on the
# pin's net until the windows are set.
set pin_net [$block findNet clk_sym]
set pin_box [[lindex [$pin_net getBTerms] 0] getBBox]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $units}]
set core_left [expr {[[$block getCoreArea] xMin] / double($units)}]

set loads {}
set divider_loads {}
set sym_gates {}
foreach iterm [$pin_net getITerms] {
  set inst [$iterm getInst]
  set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == [[$iterm getMTerm] getName]"]
  if {[regexp {u_half_divider} [$inst getName]]} {
    lappend divider_loads $pin
  } elseif {[clock_is_gate $inst]} {
    lappend sym_gates $inst
  } elseif {![regexp {u_half_mux} [$inst getName]]} {
    lappend loads $pin
  }
}

set tap [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $divider_loads \
           -buffer_name clk_divider_tap -net_name clk_divider \
           -location [list [expr {$core_left + 1.0}] $pin_y]]
[$block findInst [get_full_name $tap]] rename clk_divider_tap

set root [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $loads \
            -buffer_name clk_sym_root -net_name clk_sym_tree \
            -location [list [expr {$core_left + 2.0}] $pin_y]]
set root_inst [$block findInst [get_full_name $root]]
$root_inst rename clk_sym_root
set sym_tree [clock_rename_net [clock_output_net $root_inst] clk_sym_tree]
utl::info FLW 952 "clock_roots: [llength $loads] sym loads behind [$root_inst getName]"

# The unit gates are fed beside the root buffer, each in place of it, as
# the roots of their own branches.
set ::clock_feed_cells {}
set ::clock_feed_nets {}
set ::clock_gate_nets(sym) [clock_gates_to_root $sym_gates $root_inst sym]

# ----------------------------------------------------------------------------
# half root
# ----------------------------------------------------------------------------

# A root buffer after the half mux gives the half tree a net of its own,
# and a place to add delay when the windows are tuned.
set mux [$block findInst {u_clocks/u_half_mux/u_mux}]
if {$mux == "NULL"} {
  utl::error FLW 953 "clock_roots: no half clock multiplexer u_clocks/u_half_mux/u_mux"
}
set half_net [clock_output_net $mux]
set ::clock_half_net [$half_net getName]
lassign [$mux getLocation] mux_x mux_y
set root [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$half_net getName] \
            -buffer_name clk_half_root -net_name clk_half_tree \
            -location [list [expr {double($mux_x) / $units + 1.0}] [expr {double($mux_y) / $units}]]]
set root_inst [$block findInst [get_full_name $root]]
$root_inst rename clk_half_root
set half_tree [clock_rename_net [clock_output_net $root_inst] clk_half_tree]
utl::info FLW 954 "clock_roots: [llength [$half_tree getITerms]] half loads behind [$root_inst getName]"

set ::clock_gate_nets(half) [clock_gates_to_root [clock_gates_on $half_tree] $root_inst half]
clock_tree_args_add_nets [concat $::clock_gate_nets(sym) $::clock_gate_nets(half)]
