# ============================================================================
# check_sdc.tcl
# Hand-off constraints of one mode in a fresh timing session
# ============================================================================
# One session per mode, which reads only the Liberty, the final netlist, its
# SPEF and the SDC. Exits 1 on any miss, and on anything that cannot be read.

set failed  0
set checked 0
set limit   1.0

proc judge {name passed figure} {
  global failed checked
  incr checked
  puts [format "%s  %-28s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $figure]
  if {!$passed} {
    incr failed
  }
}

# Messages of a command, which is run as given
proc capture {script} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  if {$status} {
    error "$message\n$text"
  }
  return $text
}

proc unmatched {text} {
  regexp -all -inline -line {^.*not found.*$} $text
}

if {[catch {

set platform $::env(FLOW_HOME)/platforms/asap7
source flow/corners.tcl

set mode    $::env(MODE)
set sdc     $::env(SDC)
set final   $::env(FINAL)
set corners {ss ff}
puts "check sdc: mode $mode, $sdc on $final/smap.v and $final/smap.spef"

# ---------------------------------------------------------------- routed figures
set routed [open $::env(ROUTED)]
set routed_text [read $routed]
close $routed
foreach corner $corners {
  foreach delay {max min} {
    if {![regexp -line "^$corner +$delay +worst slack (\\S+)" $routed_text -> slack] || ![string is double -strict $slack]} {
      error "no routed $corner $delay slack in $::env(ROUTED)"
    }
    set routed_slack($corner,$delay) $slack
  }
}

# ---------------------------------------------------------------- netlist
define_corners {*}$corners
foreach corner $corners {
  foreach lib [corner_libraries [string toupper $corner]] {
    read_liberty -corner $corner $lib
  }
}

# Fill and tap cells have no timing view and stand in the netlist as black
# boxes, which is the only miss allowed here.
set text [capture {
  read_verilog $final/smap.v
  link_design smap
}]
set boxes [regexp -all -inline -line {module (\S+) not found} $text]
set missing [lsort -unique [lmap {line module} $boxes {
  if {[regexp {^(FILLER|TAPCELL)\w*_ASAP7_75t_\w+$} $module]} continue
  set module
}]]
judge "netlist_$mode" [expr {![llength $missing]}] \
  "[expr {[llength $boxes] / 2}] physical cells without timing, other cells not found {$missing}"

# ---------------------------------------------------------------- constraints
# The SPEF is read after the SDC, since a load set later is timed wrongly
# until the SPEF is read again.
set text [capture {
  read_sdc $sdc
  foreach corner $corners {
    read_spef -corner $corner $final/smap.spef
  }
}]
set misses [unmatched $text]
judge "names_$mode" [expr {![llength $misses]}] "[llength $misses] names that match nothing [lrange $misses 0 4]"

# An endpoint may go unconstrained only where every path into it starts at
# a port that a false path of the SDC names, as the first flop of each scan
# chain does in the functional mode.
set channel [open $sdc]
set sdc_text [read $channel]
close $channel
set false_from {}
foreach {line ports} [regexp -all -inline -line {^set_false_path -from \[get_ports (\S+)\]} $sdc_text] {
  foreach port [get_ports [string trim $ports "{}"]] {
    lappend false_from [get_full_name $port]
  }
}

set text [capture {
  check_setup -verbose -unconstrained_endpoints
}]
set endpoints [lmap line [regexp -all -inline -line {^  \S+$} $text] { string trim $line }]
set excused {}
set open_endpoints {}
foreach endpoint $endpoints {
  set object [get_pins -quiet $endpoint]
  if {![llength $object]} {
    set object [get_ports -quiet $endpoint]
  }
  set starts [expr {[llength $object] ? [lmap start [get_fanin -to $object -flat -startpoints_only] { get_full_name $start }] : {}}]
  if {[llength $starts] && [llength [lmap start $starts { if {$start in $false_from} continue; set start }]] == 0} {
    lappend excused $endpoint
  } else {
    lappend open_endpoints $endpoint
  }
}
judge "unconstrained_$mode" [expr {![llength $open_endpoints]}] \
  "[llength $open_endpoints] unconstrained endpoints [lrange $open_endpoints 0 4], [llength $excused] behind false paths from ports"

set text [capture {
  check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock -loops -generated_clocks
}]
set lines [regexp -all -inline -line {^\S.*$} $text]
judge "check_setup_$mode" [expr {![llength $lines]}] "[llength $lines] lines of findings [lrange $lines 0 4]"

# ---------------------------------------------------------------- slack
foreach corner $corners {
  foreach delay {max min} {
    set text [capture {
      set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack]
    }]
    set misses [unmatched $text]
    if {![llength $paths]} {
      judge "slack_${mode}_${corner}_$delay" 0 "no path"
      continue
    }
    set path  [lindex $paths 0]
    set slack [get_property $path slack]
    set difference [expr {$slack - $routed_slack($corner,$delay)}]
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    judge "${check}_${mode}_$corner" [expr {abs($difference) <= $limit && ![llength $misses]}] \
      [format "%.3f ps, routed %.3f ps, difference %+.3f ps (limit %.0f), %s -> %s" \
        $slack $routed_slack($corner,$delay) $difference $limit \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# ---------------------------------------------------------------- boundary
# Worst slack of each port group, for the integration notes
set boundary {
  ingress         from {ingress_data[*] ingress_valid}
  ingress_credit  to   {ingress_credit[*]}
  egress          to   {egress_data[*] egress_valid[*] egress_symbol_start[*]}
  beam            to   {beam_command[*] beam_strobe[*]}
  ring_in         from {ring_in[*]}
  ring_out        to   {ring_out[*]}
  scan_in         from {scan_in[*]}
  scan_out        to   {scan_out[*]}
  scan_en         from {scan_en}
  resets          from {core_rst_n fh_rst_n ring_rst_n}
}
foreach {group direction ports} $boundary {
  set figures {}
  foreach corner $corners {
    foreach delay {max min} {
      set paths [find_timing_paths -$direction [get_ports $ports] -path_delay $delay -scenes $corner \
        -group_path_count 1 -sort_by_slack]
      lappend figures [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
    }
  }
  puts [format "INFO  boundary %-5s %-14s setup / hold slack SS %7s / %-7s FF %7s / %-7s ps" $mode $group {*}$figures]
}

} message]} {
  puts "FAIL  could not check: $message"
  exit 1
}

puts "check sdc $mode: $checked checks, $failed failed"
exit [expr {$failed ? 1 : 0}]
