# ============================================================================
# tapcell.tcl    Row cuts around macros, taps and end caps
# ============================================================================

# Rows are cut around each macro by the row halo, then taps go in every
# 25 um with a tap cell as the end cap of each row. The kit's taps reach
# 30 um, so 25 um leaves margin for cells at the row ends.
set tap_master $::env(TAP_CELL_NAME)

tapcell \
  -distance 25 \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# ----------------------------------------------------------------------------
# Rows left without a tap
# ----------------------------------------------------------------------------

# A short row beside a macro can end up with no tap. Such a row is removed,
# so that no cell is placed out of a tap's reach.
set block [ord::get_db_block]
set tapped {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set box [$inst getBBox]
    lappend tapped [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set has_tap 0
  foreach tap $tapped {
    lassign $tap tap_left tap_bottom tap_right tap_top
    if {$tap_bottom >= [$box yMin] && $tap_top <= [$box yMax]
        && $tap_left >= [$box xMin] && $tap_right <= [$box xMax]} {
      set has_tap 1
      break
    }
  }
  if {!$has_tap} {
    odb::dbRow_destroy $row
    incr removed
  }
}
utl::info FLW 921 "tapcell: $removed rows without a tap removed"
