# tclsh tools/claim_proof.tcl WORK_DIR UNIT MUTANT WRAPPER THREADS
# proves the compare UNIT against its MUTANT, both inside WRAPPER, and exits with the checker's code
package require json

lassign $argv work_dir unit mutant wrapper threads
set top vta_compare_seen

proc fail {message} {
  puts stderr "claim_proof.tcl: $message"
  exit 5
}

foreach path [list $unit $mutant $wrapper] {
  if {![file exists $path]} { fail "missing $path" }
}

# eqcheck refuses paths through links and inputs in its own folder
file mkdir $work_dir
set work [file normalize $work_dir]
file delete -force $work/in {*}[glob -nocomplain -directory $work mutant.* claim.* ref_*.log synth.log]
file mkdir $work/in

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
foreach group {SEQ_RVT_SS_nldm_220123.lib INVBUF_RVT_SS_nldm_220122.lib.gz SIMPLE_RVT_SS_nldm_211120.lib.gz
               AO_RVT_SS_nldm_211120.lib.gz OA_RVT_SS_nldm_211120.lib.gz} {
  lappend libs $lib_dir/asap7sc7p5t_$group
}

# references of both, assertions dropped as in synthesis
foreach {name source} [list unit $unit mutant $mutant] {
  set ref_args [list --top $top --ignore-assertions -o $work/in/$name.v --findings $work/in/$name.findings]
  if {[catch {exec gatesyn ref {*}$ref_args $source $wrapper >& $work/ref_$name.log} message]} {
    fail "reference of $name: $message"
  }
}

# the candidate is a netlist of the mutant, since eqcheck takes no reference there
set synth_args [list --top $top --period 1250 --same-polarity --registers keep --ignore-assertions --provable \
  --threads $threads --stages $work/in/stages -o $work/in/mutant_net.v]
foreach lib $libs {
  lappend synth_args --lib $lib
}
if {[catch {exec gatesyn {*}$synth_args $mutant $wrapper >& $work/synth.log} message]} { fail "synthesis: $message" }

proc prove {work name golden libs threads} {
  set job [open $work/$name.yaml w]
  puts $job "input_paths:"
  puts $job "  - \['in/$golden.v', 'in/$golden.v.boxes'\]"
  puts $job "  - \['in/mutant_net.v', 'in/$golden.v.boxes'\]"
  puts $job "verilog_design1_top: '$::top'"
  puts $job "verilog_design2_top: '$::top'"
  puts $job "liberty_files: \[[join [lmap lib $libs {string cat ' $lib '}] {, }]\]"
  puts $job "mode: replace"
  puts $job "golden_x: free"
  puts $job "coarse_cells: true"
  puts $job "clock: \['clk'\]"
  puts $job "hints: \['in/stages'\]"
  puts $job "threads: $threads"
  puts $job "budget_wall_s: 600"
  puts $job "report_json: '$name.json'"
  puts $job "log_file: '$name.log'"
  puts $job "trace_vcd: '$name.vcd'"
  close $job

  cd $work
  set code [catch {exec eqcheck --config $name.yaml > $name.out 2>@stderr} message options]
  if {$code != 0} {
    set status [lindex [dict get $options -errorcode] 0]
    if {$status ne "CHILDSTATUS"} { fail "$name: $message" }
    set code [lindex [dict get $options -errorcode] 2]
  }
  if {![file exists $name.json]} { fail "$name: no report" }
  set channel [open $name.json r]
  set report [json::json2dict [read $channel]]
  close $channel
  puts [format "claim proof: %-7s exit %d, %s, %.1f s" $name $code [dict get $report verdict] \
    [dict get $report resources wall_s]]
  return [list $code $report]
}

# the netlist against the mutant's own reference, then against the unit
lassign [prove $work mutant mutant $libs $threads] code report
if {$code != 0} { fail "the netlist is not the mutant (exit $code)" }

lassign [prove $work claim unit $libs $threads] code report

# The witness of a difference is incomplete, so the inputs are taken from the
# diagnosis, which gives the values in the cone of each failing output.
if {$code == 1} {
  foreach failing [dict get $report diagnosis failing] {
    set leaves [dict get $failing leaves]
    set inputs {}
    foreach port {entry_age key_error} {
      set bits [lmap bit {3 2 1 0} {
        expr {[dict exists $leaves "$port\[$bit\]"] ? [dict get $leaves "$port\[$bit\]"] : "x"}
      }]
      lappend inputs "$port [join $bits {}]"
    }
    lassign [dict get $failing values] unit_value mutant_value
    puts "claim proof: differs at [dict get $failing golden] (unit $unit_value, mutant $mutant_value) with [join $inputs {, }]"
  }
}
exit $code
