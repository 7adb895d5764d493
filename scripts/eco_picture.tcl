read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# an ECO's nets and spare groups, and the permit registers, over the placed cells
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
select -type Net -name eco_* -highlight 0
foreach group $::env(PICTURE_GROUPS) {
  select -type Inst -name ${group}_* -highlight 1
}
select -type Inst -name u_core.u_permit.permit_* -highlight 2
set width 1200
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
save_image -area $::env(PICTURE_AREA) -width $width $::env(PICTURE_PNG)
exit
