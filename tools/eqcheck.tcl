# tclsh tools/eqcheck.tcl EQ_DIR NETLIST STAGES_DIR TOP THREADS RTL_FILES..
# proves NETLIST, scan stitched, against the RTL and exits with the checker's code
lassign $argv eq_dir netlist stages top threads
set rtl_files [lrange $argv 5 end]

proc fail {message} {
  puts stderr "eqcheck.tcl: $message"
  exit 5
}

foreach path [list $netlist $stages/hints.lec {*}$rtl_files] {
  if {![file exists $path]} { fail "missing $path" }
}

# eqcheck refuses paths through links and inputs in its own folder
file mkdir $eq_dir
set work [file normalize $eq_dir]
file delete -force $work/in $work/report.json $work/eqcheck.log $work/difference.vcd
file mkdir $work/in

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set cell_libs {}
foreach vt {R L SL} {
  foreach group {SEQ_${vt}VT_SS_nldm_220123.lib INVBUF_${vt}VT_SS_nldm_220122.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
                 AO_${vt}VT_SS_nldm_211120.lib.gz OA_${vt}VT_SS_nldm_211120.lib.gz} {
    lappend cell_libs $lib_dir/asap7sc7p5t_[subst $group]
  }
}
# the key banks' master, fakeram7_256x32 unless KEY_MACRO names another
set key_macro [expr { [info exists ::env(KEY_MACRO)] ? $::env(KEY_MACRO) : "fakeram7_256x32" }]
set macro_libs [list $lib_dir/$key_macro.lib $lib_dir/fakeram7_256x256.lib]

# reference without the scan outputs, which the rtl ties off; the RVT cells
# cover the kit cells that the rtl instantiates
set ref_args [list --top $top --remove-port scan_out --ignore-assertions -o $work/in/ref.v --findings $work/in/ref.findings]
foreach lib [list {*}[lrange $cell_libs 0 4] {*}$macro_libs] {
  lappend ref_args --lib $lib
}
if {[catch {exec gatesyn ref {*}$ref_args {*}$rtl_files 2>@stderr} message]} { fail "reference: $message" }

# netlist copy with the scan outputs turned into wires
set channel [open $netlist r]
set text [read $channel]
close $channel
if {![regsub {,\s*scan_out\s*\)} $text ")" text]} { fail "scan_out is not in the port list of $netlist" }
if {![regsub {\moutput\s+(\[[^\]]*\]\s*)?scan_out\s*;} $text {wire \1scan_out;} text]} { fail "no scan_out declaration in $netlist" }
set channel [open $work/in/net.v w]
puts -nonewline $channel $text
close $channel

file copy $stages $work/in/stages

# an x in the rtl may take any value in the netlist
set channel [open $work/in/ref.findings r]
set findings [read $channel]
close $channel
set golden_x free
if {[regexp -line {^(x|undriven|full_case|parallel_case)\s} $findings]} { set golden_x dont_care }

set job [open $work/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \[[join [lmap lib [concat $cell_libs $macro_libs] {string cat ' $lib '}] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: $golden_x"
puts $job "coarse_cells: true"
puts $job "clock: \['clk_core', 'pclk'\]"
puts $job "control_rule: off"
puts $job "constants: {scan_en: 0}"
puts $job "hints: \['in/stages'\]"
puts $job "threads: $threads"
puts $job "budget_wall_s: 3600"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
puts $job "trace_vcd: 'difference.vcd'"
close $job

cd $work
set code [catch {exec eqcheck --config job.yaml >@stdout 2>@stderr} message options]
if {$code == 0} { exit 0 }
set status [lindex [dict get $options -errorcode] 0]
if {$status eq "CHILDSTATUS"} { exit [lindex [dict get $options -errorcode] 2] }
fail $message
