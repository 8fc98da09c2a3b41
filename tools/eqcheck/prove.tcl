#!/usr/bin/env tclsh
# Proves one netlist equal to the RTL; exits 0 only on a proof
package require cmdline

set options {
  {top.arg       ""         "top module"}
  {netlist.arg   ""         "netlist to prove"}
  {sources.arg   ""         "RTL files, package first"}
  {clocks.arg    "clk"      "clock inputs"}
  {out.arg       ""         "working folder"}
  {libraries.arg ""         "Liberty files, macros last"}
  {blackboxes.arg ""        "modules compared at their pins"}
  {hints.arg     ""         "stages folder of the synthesis that made the netlist"}
  {scan                     "scan is inserted"}
  {scan_ports.arg "scan_out" "outputs that scan stitching rewires"}
  {threads.arg   4          "threads"}
  {budget.arg    1800       "wall-clock budget in seconds"}
}
set usage "prove.tcl -top T -netlist N -sources FILES -out DIR -libraries FILES \[options\]"
if {[catch {array set arg [cmdline::getoptions argv $options $usage]} message]} {
  puts stderr $message
  exit 4
}
foreach required {top netlist sources out libraries} {
  if {$arg($required) eq ""} {
    puts stderr "prove.tcl: -$required is missing"
    exit 4
  }
}

set template_dir [file dirname [file normalize [info script]]]
set synth_exe   [expr {[info exists env(SYNTH_EXE)] ? $env(SYNTH_EXE) : "gatesyn"}]
set eqcheck_exe [expr {[info exists env(EQCHECK_EXE)] ? $env(EQCHECK_EXE) : "eqcheck"}]
set top $arg(top)

proc fail {code message} {
  puts stderr "prove.tcl: $message"
  exit $code
}

proc read_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# The checker refuses a path through a symbolic link, so every path is resolved.
proc resolve {path} {
  if {[catch {exec realpath -e $path} real]} {
    fail 4 "$path does not exist"
  }
  return $real
}

# working folder, with every input one folder below it
file mkdir $arg(out)
set work [resolve $arg(out)]
file delete -force $work/reference $work/report.json $work/eqcheck.log $work/job.yaml
file mkdir $work/reference $work/netlist

set libraries {}
foreach library $arg(libraries) {
  lappend libraries [resolve $library]
}
set sources {}
foreach source $arg(sources) {
  lappend sources [resolve $source]
}

# netlist copy, without the outputs that scan stitching rewired
set netlist [resolve $arg(netlist)]
set netlist_copy $work/netlist/$top.v
set removed_ports [expr {$arg(scan) ? $arg(scan_ports) : {}}]
if {$netlist ne $netlist_copy || [llength $removed_ports] > 0} {
  set text [read_text $netlist]
  set header_pattern "\\mmodule\\s+\\\\?${top}\\s*\\(\[^;\]*;"
  if {![regexp -indices $header_pattern $text header_range]} {
    fail 4 "module $top not found in $netlist"
  }
  set first [lindex $header_range 0]
  set last [string first endmodule $text $first]
  set body [string range $text $first $last]
  regexp $header_pattern $body header
  set header_length [string length $header]
  foreach port $removed_ports {
    set declaration_pattern "(\\n\\s*)output(\\s+(\\\[\[^\]\]+\\\]\\s*)?${port}\\s*;)"
    if {![regsub "\\m${port}\\M\\s*,?" $header {} header] || ![regsub $declaration_pattern $body {\1wire\2} body]} {
      fail 4 "port $port of $top not found in $netlist"
    }
  }
  regsub {,(\s*\);)$} $header {\1} header
  set body [string replace $body 0 [expr {$header_length - 1}] $header]
  set text [string replace $text $first $last $body]
  write_text $netlist_copy.new $text
  file rename -force $netlist_copy.new $netlist_copy
}

# reference from the RTL
set start [clock seconds]
set reference_command [list $synth_exe ref --top $top --threads $arg(threads)]
foreach library $libraries {
  lappend reference_command --lib $library
}
foreach module $arg(blackboxes) {
  lappend reference_command --blackbox $module
}
foreach port $removed_ports {
  lappend reference_command --remove-port $port
}
lappend reference_command -o $work/reference/$top.v --findings $work/reference/findings.txt {*}$sources
if {[catch {exec {*}$reference_command >& $work/reference.log}]} {
  fail 3 "the reference was not written, see $work/reference.log"
}
foreach line [split [read_text $work/reference/findings.txt] \n] {
  set kind [lindex $line 0]
  if {$kind eq "stop" || $kind eq "z"} {
    fail 3 "reference finding: $line"
  }
  if {$kind in {x undriven full_case parallel_case latch}} {
    puts "reference finding: $line"
  }
}
puts "reference: [expr {[clock seconds] - $start}] s"

# job from the templates
set quoted_libraries {}
foreach library $libraries {
  lappend quoted_libraries '$library'
}
set quoted_clocks {}
foreach clock $arg(clocks) {
  lappend quoted_clocks '$clock'
}
set job [string map [list \
  @TOP@ $top \
  @LIBERTY@ [join $quoted_libraries ", "] \
  @CLOCKS@ [join $quoted_clocks ", "] \
  @BUDGET@ $arg(budget) \
  @THREADS@ $arg(threads)] [read_text $template_dir/job.yaml]]
if {$arg(scan)} {
  append job [read_text $template_dir/scan.yaml]
}
# The control rule is off with several clocks, and with scan, whose lockup latches
# have no partner in the RTL. Glitches on clocks and resets are then not looked for.
if {[llength $arg(clocks)] > 1 || $arg(scan)} {
  append job [read_text $template_dir/control.yaml]
}
if {$arg(hints) ne ""} {
  set hints [resolve $arg(hints)]
  if {$hints ne "$work/stages"} {
    file delete -force $work/stages
    file copy $hints $work/stages
  }
  append job [read_text $template_dir/hints.yaml]
}
write_text $work/job.yaml $job

# proof
set start [clock seconds]
cd $work
set status [catch {exec $eqcheck_exe --config job.yaml >& $work/eqcheck.out} result options]
set code 0
if {$status} {
  set code 5
  set error_code [dict get $options -errorcode]
  if {[lindex $error_code 0] eq "CHILDSTATUS"} {
    set code [lindex $error_code 2]
  }
}
set output [split [read_text $work/eqcheck.out] \n]
puts "proof: [expr {[clock seconds] - $start}] s, exit $code"
foreach line [lrange [lsearch -inline -all -regexp $output {Found difference|diagnosis}] 0 5] {
  puts $line
}
set verdict [lsearch -inline -all $output *Verdict*]
puts [join $verdict \n]
if {$code == 0 && [llength [lsearch -all $verdict "*Verdict: EQUIVALENT (exit 0)*"]] != 1} {
  set code 5
}
set meaning [dict create 0 equivalent 1 "not equivalent" 2 "no answer" 3 "netlist refused" \
  4 "job, library or reference refused" 5 "the checker could not run"]
if {$code != 0} {
  fail $code "$top: [dict get $meaning $code], see $work/eqcheck.log"
}
puts "$top: equivalent"
