# Hand-off views of the final database at one corner, VIEW_CORNER. Each corner is written in a session
# of its own, since with several corners loaded a timing model takes the slow delays at the fast corner
# too. The SDC that the model is written from drives no port from a library cell, so no driver delay is
# counted into the arcs.
set corner $::env(VIEW_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/7_final.odb
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
set views $::env(VIEWS_DIR)
set work $::env(VIEW_WORK)

# parasitics
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/$::env(DESIGN_NAME)_$corner.spef
read_spef $views/$::env(DESIGN_NAME)_$corner.spef

# timing model, whose supplies are set from the pad library afterwards
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $work/$::env(DESIGN_NAME)_$corner.lib

# abstract and the constraints of each mode, once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $work/$::env(DESIGN_NAME).lef

  # The first named mode takes the place of the default one, which has served the model.
  foreach {mode sdc} $::env(VIEW_MODES) {
    read_sdc -mode $mode $sdc
    set_mode $mode
    set_propagated_clock [all_clocks]
    write_sdc -mode $mode -map_hpins $work/$::env(DESIGN_NAME)_$mode.sdc
  }
}
