read_liberty $::env(MODEL_LIB)
set library $::env(MODEL_LIBRARY)
set cell [get_name [lindex [get_lib_cells $library/*] 0]]
report_lib_cell $library/$cell > $::env(MODEL_REPORT)

# The conditions can only be set on a linked design, so the model is placed once in an empty top.
set wrapper [file join [file dirname $::env(MODEL_REPORT)] model_top.v]
set out [open $wrapper w]
puts $out "module model_top ();\n  $cell u_model ();\nendmodule"
close $out
read_verilog $wrapper
link_design model_top
if {[catch {set_operating_conditions -library $library $::env(MODEL_CONDITIONS)}]} {
  set result "conditions missing"
} else {
  set result "conditions found"
}
set out [open $::env(MODEL_REPORT) a]
puts $out $result
close $out
