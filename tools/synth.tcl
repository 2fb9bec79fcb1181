# gatesyn tools/synth.tcl OUT_DIR GRADE_DIR TOP THREADS across|apart RTL_FILES..
# across gives the netlist, apart builds each module alone for the count by unit
lassign $argv out_dir grade_dir top threads grouping
set rtl_files [lrange $argv 5 end]

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set_thread_count $threads

# slow corner, RVT first: flops and clock gates come from RVT alone
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
foreach vt {R L SL} {
  foreach group {INVBUF_${vt}VT_SS_nldm_220122 SIMPLE_${vt}VT_SS_nldm_211120 AO_${vt}VT_SS_nldm_211120 OA_${vt}VT_SS_nldm_211120} {
    read_liberty $lib_dir/asap7sc7p5t_[subst $group].lib.gz
  }
}
# the key banks' master, fakeram7_256x32 unless KEY_MACRO names another
set key_macro [expr { [info exists ::env(KEY_MACRO)] ? $::env(KEY_MACRO) : "fakeram7_256x32" }]
read_liberty $lib_dir/$key_macro.lib
read_liberty $lib_dir/fakeram7_256x256.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$key_macro.lef
read_lef $platform/lef/fakeram7_256x256.lef
flow_source $platform/setRC.tcl

# the platform's barred cells, and every flop or latch without a scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}

# registers keep their names, polarity and count for the scan swap and the proofs
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# hierarchy groups the cells by unit. The reset and data synchronizers keep
# their borders, so that their flops and the test bypass stay cells of their own.
if {$grouping eq "across"} {
  set_keep_hierarchy -all -across
  set_keep_hierarchy vta_reset_sync vta_sync
} else {
  set_keep_hierarchy -all
}

read_rtl -top $top -ignore_assertions $rtl_files

# constraints in func, reading the grade and the port budget helper. Each read
# opens one more folder to the confined constraints reader. gatesyn builds the
# same netlist for any transition limit up to 101 ps, so the grade's 75 ps does
# not steer its sizing and 3,213 nets stay over it for layout to repair.
set ::VTA_MODE func
if {[info exists ::env(VTA_CORE_PERIOD)]} {
  set ::VTA_CORE_PERIOD $::env(VTA_CORE_PERIOD)
}
set ::env(VTA_GRADE) [file normalize $grade_dir/grade.tcl]
read_sdc -read_dir /opt/signoff /opt/signoff/sdc.tcl
read_sdc -read_dir [file normalize $grade_dir] constraints/vta.sdc

file mkdir $out_dir
if {$grouping eq "across"} {
  synthesize -stages $out_dir/stages
} else {
  synthesize
}

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells_by_unit.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 -digits 1 > $out_dir/paths.txt
report_check_types -violators > $out_dir/electrical.txt
report_self_check > $out_dir/self_check.txt
if {$grouping eq "across"} {
  write_register_record -flat $out_dir/registers.tsv
  write_netlist -flat -paths $out_dir/$top.v
}

# cells by unit and by threshold
array set unit_cells {}
array set vt_cells {}
foreach cell [get_cells *] {
  set path [split [get_full_name $cell] /]
  set unit [expr {[llength $path] > 1 ? [lindex $path 0] : "(top)"}]
  incr unit_cells($unit)
  regexp {_ASAP7_75t_(\w+)$} [get_property $cell ref_name] -> vt
  if {![regexp {_ASAP7_75t_} [get_property $cell ref_name]]} { set vt macro }
  incr vt_cells($vt)
}
set total [llength [get_cells *]]
set report [open $out_dir/units.txt w]
foreach unit [lsort [array names unit_cells]] {
  puts $report [format "%-24s %7d" $unit $unit_cells($unit)]
}
puts $report [format "%-24s %7d" total $total]
foreach vt [lsort [array names vt_cells]] {
  puts $report [format "vt %-21s %7d %5.1f%%" $vt $vt_cells($vt) [expr {100.0 * $vt_cells($vt) / $total}]]
}
close $report
