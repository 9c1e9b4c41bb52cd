# ============================================================================
# check_flow.tcl    Constraints, macros and supplies of a placed level
# ============================================================================

# Runs in the layout tool with the flow's environment. CHECK_DB is the
# database to judge and SDC_FILE the constraints as written. Fails on a
# constraint that matches nothing, an unconstrained endpoint, an illegal
# macro or a supply pin that is not on the grid. With EQUIV_NETLIST set, it
# also writes the netlist for the equivalence check, without scan outputs.

set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------

# Each object query of the constraints is wrapped, so that an empty answer
# is counted unless the query asked for quiet (a lookup that tries several
# spellings).
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::checked_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [uplevel 1 [list ::checked_COMMAND {*}$args]]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}
read_sdc $::env(SDC_FILE)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command {}
  rename ::checked_$command ::$command
}
foreach query $::unmatched {
  fail "constraint matches nothing: $query"
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------

# An endpoint is an output port or a pin with a setup or recovery check;
# pins that end a path only because nothing reads them (an unused output,
# a block input that its view leaves unread) are left out.
proc has_late_check {pin} {
  foreach edge [get_timing_edges -to $pin] {
    if {[sta::Edge_role $edge] in {setup recovery}} {
      return 1
    }
  }
  return 0
}

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set unconstrained 0
foreach pin [sta::endpoints] {
  set slack [get_property $pin slack_max]
  if {$slack ne "INF" && $slack < 1e20} {
    continue
  }
  if {[sta::Pin_is_top_level_port $pin] || [has_late_check $pin]} {
    incr unconstrained
    if {$unconstrained <= 20} {
      fail "unconstrained endpoint [get_full_name $pin]"
    }
  }
}
if {$unconstrained > 20} {
  fail "[expr {$unconstrained - 20}] more unconstrained endpoints"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Every macro is placed and fixed, lies inside the core, sits on the
# manufacturing grid without rotation, and overlaps no other macro.
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name leaves the core"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    fail "macro $name is rotated ([$inst getOrient])"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {[llength $macros] == 0} {
  fail "no macros found"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

# Every supply pin of every instance is on a supply net, and each supply net
# is one connected grid from its pins down to the rails. Before detailed
# placement the cells stand off their rows, so with CHECK_UNPLACED_CELLS
# set the grid is judged as at the floorplan.
set grid_options {}
if {[info exists ::env(CHECK_UNPLACED_CELLS)] && $::env(CHECK_UNPLACED_CELLS)} {
  set grid_options -floorplanning
}
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 20} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  if {[catch {check_power_grid -net [$net getName] {*}$grid_options} message]} {
    fail "supply net [$net getName]: $message"
  }
}

# ----------------------------------------------------------------------------
# DEF for the early sign-off check
# ----------------------------------------------------------------------------

if {[info exists ::env(CHECK_DEF)] && $::env(CHECK_DEF) ne ""} {
  write_def $::env(CHECK_DEF)
}

# ----------------------------------------------------------------------------
# Netlist for the equivalence check
# ----------------------------------------------------------------------------

# The RTL ties the scan outputs low and the layout drives them from the
# chains, so they are left out of both sides of the check.
if {[info exists ::env(EQUIV_NETLIST)] && $::env(EQUIV_NETLIST) ne ""} {
  foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      $bterm disconnect
      odb::dbBTerm_destroy $bterm
    }
  }
  write_verilog -remove_cells $::env(REMOVE_CELLS_FOR_LEC) $::env(EQUIV_NETLIST)
}

if {$failures > 0} {
  puts "check_flow: $failures failures in $::env(CHECK_DB)"
  exit 1
}
puts "check_flow: passed, $::env(CHECK_DB)"
