# the kit's LEF and the Liberty of one corner (slow or fast), with the macros
set platform $::env(FLOW_HOME)/platforms/asap7
# the key banks' master, fakeram7_256x32 unless KEY_MACRO names another, and the feature banks'
set macros [list [expr { [info exists ::env(KEY_MACRO)] ? $::env(KEY_MACRO) : "fakeram7_256x32" }] fakeram7_256x256]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# the corner's cell libraries as the kit's settings name them, since the
# kit also holds later issues of some libraries that the flow does not read
set channel [open $platform/config.mk r]
set settings [read $channel]
close $channel
set tag [dict get {slow SS fast FF} $corner]
set pattern "asap7sc7p5t_\[A-Z\]+_PLACEHOLDERVT_${tag}_nldm_\[0-9\]+\\.lib(?:\\.gz)?"
foreach template [lsort -unique [regexp -all -inline $pattern $settings]] {
  foreach flavor {R L SL} {
    read_liberty $platform/lib/NLDM/[string map [list PLACEHOLDER $flavor] $template]
  }
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}
