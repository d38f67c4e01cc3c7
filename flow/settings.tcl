# settings by stage, in flow order
# A stage's stamp holds its own file and those of the stages before it.
set settings_dir [file join [file dirname [info script]] settings]
foreach stage {platform floorplan scan pdn place cts grt drt finish} {
  source [file join $settings_dir $stage.tcl]
}

# a later release's own settings, on top of the stages'
if {[info exists ::env(RELEASE_SETTINGS)] && $::env(RELEASE_SETTINGS) ne ""} {
  source $::env(RELEASE_SETTINGS)
}
