# The netlist, DEF and placement parasitics of a stage's database, for a power estimate of the
# workload before routing. Wires are estimated from the placement at the platform's layer RC.
foreach lib $::env(ESTIMATE_LIBS) {
  read_liberty $lib
}
read_db $::env(ESTIMATE_DB)
read_sdc $::env(ESTIMATE_SDC)
source $::env(SET_RC_TCL)
set_propagated_clock [all_clocks]
estimate_parasitics -placement -spef_file $::env(ESTIMATE_OUT)/stage.spef

set block [ord::get_db_block]
set physical {}
foreach cell [$block getInsts] {
  set master [$cell getMaster]
  if {[$master getType] in {PAD_SPACER COVER} || [regexp {^sg13g2_(fill|decap)_\d+$} [$master getName]]} {
    lappend physical [$master getName]
  }
}
write_def $::env(ESTIMATE_OUT)/stage.def
write_verilog -remove_cells [lsort -unique $physical] $::env(ESTIMATE_OUT)/stage.v
