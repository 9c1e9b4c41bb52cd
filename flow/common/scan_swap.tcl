# ============================================================================
# scan_swap.tcl    Replace plain flops by their scan twins
# ============================================================================

# The kit's scan flop SDFHx* has the pins of DFFHQNx* plus SE and SI, so each
# flop is rebuilt as its twin under the same name, on the same nets. SE goes
# to scan_en here; SI is joined when the chains are stitched after the first
# global placement. Flops with an asynchronous clear (reset synchronizers)
# have no twin and stay as they are.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable == "NULL"} {
  utl::error FLW 901 "scan_swap: no net scan_en in [$block getName]"
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavor]} {
    continue
  }
  set twin [$db findMaster "SDFHx${drive}_ASAP7_75t_${flavor}"]
  if {$twin == "NULL"} {
    utl::error FLW 902 "scan_swap: no scan twin for $master_name"
  }

  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block $twin "${name}__scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL"} {
      [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}

utl::info FLW 903 "scan_swap: $swapped flops replaced by scan flops"
