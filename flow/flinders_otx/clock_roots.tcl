# ============================================================================
# clock_roots.tcl    Top clock roots and chain trunk
# ============================================================================

source [file join [file dirname $::env(DESIGN_CONFIG)] .. common clock_tree.tcl]

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set_wire_rc -clock -layer M5

proc pin_of {iterm} {
  return [get_pins -of_objects [get_cells [[$iterm getInst] getName]] \
            -filter "name == [[$iterm getMTerm] getName]"]
}

proc new_buffer {cell args} {
  set buffer [insert_buffer -buffer_cell $cell {*}$args]
  return [[ord::get_db_block] findInst [get_full_name $buffer]]
}

# ----------------------------------------------------------------------------
# Memories off the clock nets
# ----------------------------------------------------------------------------

set ::macro_clock_pins [clock_detach_macros {wclk rclk clk}]
utl::info FLW 951 "clock_roots: [llength $::macro_clock_pins] memory clock pins detached"

# ----------------------------------------------------------------------------
# sym root
# ----------------------------------------------------------------------------

set mux [$block findInst {u_clocks/u_sym_mux/u_mux}]
if {$mux == "NULL"} {
  utl::error FLW 955 "clock_roots: no sym clock multiplexer u_clocks/u_sym_mux/u_mux"
}
set sym_net [clock_output_net $mux]
set ::clock_mux_net(sym) [$sym_net getName]
lassign [$mux getLocation] mux_x mux_y
set mux_x [expr {double($mux_x) / $units}]
set mux_y [expr {double($mux_y) / $units}]

set chain_pins {}
set divider_loads {}
set register_loads {}
set sym_gates {}
foreach iterm [$sym_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "otx_chain"} {
    lappend chain_pins $iterm
  } elseif {[regexp {u_(half|quarter)_divider} [$inst getName]]} {
    lappend divider_loads [pin_of $iterm]
  } elseif {[clock_is_gate $inst]} {
    lappend sym_gates $inst
  } else {
    lappend register_loads [pin_of $iterm]
  }
}
if {[llength $chain_pins] != 4} {
  utl::error FLW 956 "clock_roots: expected 4 chain clock pins on the sym root, found [llength $chain_pins]"
}

# Both dividers tap the root through a buffer of their own, ahead of the
# trunk and the tree, as each chain's divider does at its clock pin.
set tap [new_buffer BUFx2_ASAP7_75t_L -load_pins $divider_loads \
           -buffer_name clk_divider_tap -net_name clk_divider \
           -location [list [expr {$mux_x + 1.0}] $mux_y]]
$tap rename clk_divider_tap
clock_rename_net [clock_output_net $tap] clk_divider

set root [new_buffer BUFx4_ASAP7_75t_R -load_pins $register_loads \
            -buffer_name clk_sym_root -net_name clk_sym_tree \
            -location [list [expr {$mux_x + 2.0}] $mux_y]]
$root rename clk_sym_root
clock_rename_net [clock_output_net $root] clk_sym_tree
utl::info FLW 957 "clock_roots: [llength $register_loads] sym loads behind clk_sym_root"

# Unit gates are fed beside the root buffer, each in place of it, as the
# roots of their own branches.
set ::clock_feed_cells {}
set ::clock_feed_nets {}
set ::clock_gate_nets(sym) [clock_gates_to_root $sym_gates $root sym]

# ----------------------------------------------------------------------------
# Chain trunk
# ----------------------------------------------------------------------------

# The trunk is a balanced binary tree in the column west of the chains: a
# middle buffer level with the centre of the four clock pins, a repeater
# half way to each channel, a buffer for each channel between its two
# chains, and one at each chain's pin. Every chain sees the same buffers and
# wire lengths, so their arrivals match. No wire is longer than about 75 um,
# so the slew holds without repair buffers. The tree builder and repair
# leave these cells and nets alone.
set pins_by_y {}
foreach iterm $chain_pins {
  lassign [$iterm getAvgXY] found x y
  lappend pins_by_y [list [expr {double($y) / $units}] [expr {double($x) / $units}] $iterm]
}
set pins_by_y [lsort -real -decreasing -index 0 $pins_by_y]
set trunk_x [expr {[lindex $pins_by_y 0 1] - 3.0}]
set centre_y [expr {([lindex $pins_by_y 1 0] + [lindex $pins_by_y 2 0]) / 2.0}]
set north_y [expr {([lindex $pins_by_y 0 0] + [lindex $pins_by_y 1 0]) / 2.0}]
set south_y [expr {([lindex $pins_by_y 2 0] + [lindex $pins_by_y 3 0]) / 2.0}]

# one buffer for each chain, at its pin
foreach entry $pins_by_y {
  lassign $entry y x iterm
  set name [[$iterm getInst] getName]
  set leaf [new_buffer BUFx12f_ASAP7_75t_L -load_pins [list [pin_of $iterm]] \
              -buffer_name ${name}_clock -net_name ${name}_clock -location [list $trunk_x $y]]
  $leaf rename ${name}_clock
}

# channel buffers, then the middle buffer
set north [new_buffer BUFx12f_ASAP7_75t_L \
             -load_pins [list [get_pins u_chain0_clock/A] [get_pins u_chain1_clock/A]] \
             -buffer_name clk_trunk_north -net_name clk_trunk_north -location [list $trunk_x $north_y]]
$north rename clk_trunk_north
set south [new_buffer BUFx12f_ASAP7_75t_L \
             -load_pins [list [get_pins u_chain2_clock/A] [get_pins u_chain3_clock/A]] \
             -buffer_name clk_trunk_south -net_name clk_trunk_south -location [list $trunk_x $south_y]]
$south rename clk_trunk_south
foreach side {north south} side_y [list $north_y $south_y] {
  set repeater [new_buffer BUFx12f_ASAP7_75t_L -load_pins [list [get_pins clk_trunk_$side/A]] \
                  -buffer_name clk_trunk_${side}_repeater -net_name clk_trunk_${side}_repeater \
                  -location [list $trunk_x [expr {($centre_y + $side_y) / 2.0}]]]
  $repeater rename clk_trunk_${side}_repeater
}
set middle [new_buffer BUFx12f_ASAP7_75t_L \
              -load_pins [list [get_pins clk_trunk_north_repeater/A] [get_pins clk_trunk_south_repeater/A]] \
              -buffer_name clk_trunk_middle -net_name clk_trunk_middle -location [list $trunk_x $centre_y]]
$middle rename clk_trunk_middle
set trunk_root [new_buffer BUFx12f_ASAP7_75t_L -load_pins [list [get_pins clk_trunk_middle/A]] \
                  -buffer_name clk_trunk_root -net_name clk_trunk \
                  -location [list [expr {$mux_x + 3.0}] $mux_y]]
$trunk_root rename clk_trunk_root
clock_rename_net [clock_output_net $trunk_root] clk_trunk
set ::clock_trunk_cells {clk_trunk_root clk_trunk_middle clk_trunk_north_repeater clk_trunk_south_repeater
                         clk_trunk_north clk_trunk_south
                         u_chain0_clock u_chain1_clock u_chain2_clock u_chain3_clock}
set ::clock_trunk_nets {}
foreach name $::clock_trunk_cells {
  set net [clock_output_net [$block findInst $name]]
  lappend ::clock_trunk_nets [$net getName]
  utl::info FLW 958 [format "clock_roots: trunk net %s, %d pins" [$net getName] [llength [$net getITerms]]]
}
set_dont_touch [get_cells $::clock_trunk_cells]
set_dont_touch [get_nets $::clock_trunk_nets]

# ----------------------------------------------------------------------------
# Divided and fabric roots
# ----------------------------------------------------------------------------

# Each tree gets a root buffer after its multiplexer, as a net of its own
# for the tree builder and a place to add delay when the windows are set.
foreach {clock mux_name} {half u_clocks/u_half_mux/u_mux quarter u_clocks/u_quarter_mux/u_mux
                          fabric u_clocks/u_fabric_mux/u_mux} {
  set mux [$block findInst $mux_name]
  if {$mux == "NULL"} {
    utl::error FLW 953 "clock_roots: no $clock clock multiplexer $mux_name"
  }
  set net [clock_output_net $mux]
  set ::clock_mux_net($clock) [$net getName]
  lassign [$mux getLocation] x y
  set root [new_buffer BUFx4_ASAP7_75t_R -net [$net getName] \
              -buffer_name clk_${clock}_root -net_name clk_${clock}_tree \
              -location [list [expr {double($x) / $units + 1.0}] [expr {double($y) / $units}]]]
  $root rename clk_${clock}_root
  set tree [clock_rename_net [clock_output_net $root] clk_${clock}_tree]
  utl::info FLW 954 "clock_roots: [llength [$tree getITerms]] $clock loads behind clk_${clock}_root"
  set ::clock_gate_nets($clock) [clock_gates_to_root [clock_gates_on $tree] $root $clock]
}
clock_tree_args_add_nets [concat $::clock_gate_nets(sym) $::clock_gate_nets(half) \
                            $::clock_gate_nets(quarter) $::clock_gate_nets(fabric)]
