set views $::env(TOP_VIEWS)
set top_stepping $::env(TOP_STEPPING)
set top_corner $::env(TOP_CORNER)
set out $::env(TOP_OUT)
set netlist $::env(TOP_NETLIST)
set sdc $::env(TOP_SDC)
set liberty $views/${top_stepping}_$top_corner.lib
set summary $out/${top_stepping}_$top_corner.txt
file delete $summary

proc stop {message} {
  puts stderr "top timing: $message"
  exit 1
}

foreach file [list $liberty $netlist $sdc] {
  if {![file exists $file]} {
    stop "$file not found"
  }
}

# INSERTION OF THE VIEWS
# The mean arrivals in the SDC were measured on the views of run r23. A view with another
# insertion comes from another database, and the means would no longer hold for it.
set recorded {
  cygnus_ser {
    SS {core_clk {260.07 422.14} cfg_clk {74.66 94.93}}
    TT {core_clk {189.72 319.41} cfg_clk {57.85 74.77}}
    FF {core_clk {149.72 264.92} cfg_clk {49.17 65.10}}
  }
  cygnus_ser_eco {
    SS {core_clk {260.21 423.09} cfg_clk {74.50 94.79}}
    TT {core_clk {189.76 320.31} cfg_clk {57.72 74.68}}
    FF {core_clk {149.77 265.62} cfg_clk {49.06 65.00}}
  }
}
set channel [open $liberty]
set text [read $channel]
close $channel
foreach clock {core_clk cfg_clk} {
  if {![regexp "pin\\(\"$clock\"\\) \{(.*?)\n    \}\n" $text -> body]} {
    stop "no pin $clock in $liberty"
  }
  set found {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    if {![regexp "timing_type : $type;\\s*cell_rise\\(scalar\\) \{\\s*values\\(\"(\[-0-9.\]+)\"\\);\\s*\}\\s*cell_fall\\(scalar\\) \{\\s*values\\(\"(\[-0-9.\]+)\"\\);" $body -> rise fall]} {
      stop "unparsed $type of $clock in $liberty"
    }
    lappend found [expr {$type eq "min_clock_tree_path" ? min($rise, $fall) : max($rise, $fall)}]
  }
  lassign [dict get $recorded $top_stepping $top_corner $clock] low high
  lassign $found view_low view_high
  if {abs($view_low - $low) > 0.01 || abs($view_high - $high) > 0.01} {
    stop "$clock insertion in $liberty is [format %.2f $view_low] / [format %.2f $view_high] ps, not the recorded $low / $high ps"
  }
}

# DESIGN AND CONSTRAINTS
read_liberty $liberty
read_verilog $netlist
link_design cygnus_top
read_sdc $sdc

# UNCONSTRAINED ENDPOINTS
with_output_to_variable setup_report {
  check_setup -verbose -unconstrained_endpoints
}
set unconstrained {}
foreach line [split $setup_report \n] {
  set line [string trim $line]
  if {$line eq "" || [regexp {^Warning: There (is|are) \d+ unconstrained endpoints?\.$} $line]} {
    continue
  }
  if {![regexp {^\S+$} $line]} {
    stop "unparsed line of check_setup: $line"
  }
  lappend unconstrained $line
}
# The resets have no budget, and the outputs that the block holds constant have no arc in the views.
set constant_outputs 0
set unexpected {}
foreach name $unconstrained {
  if {$name in {engine/cfg_rst_n engine/core_rst_n}} {
    continue
  }
  set port [get_ports -quiet $name]
  if {$port ne "" && [get_property $port direction] eq "output" && ![llength [get_timing_edges -to [get_pins engine/$name]]]} {
    incr constant_outputs
    continue
  }
  lappend unexpected $name
}
if {[llength $unexpected]} {
  stop "[llength $unexpected] unconstrained endpoints, such as [join [lrange $unexpected 0 4] {, }]"
}

# PORT PATHS
set interfaces [list \
  m_axi in [get_ports -filter "direction == input" m_axi_*] \
  m_axi out [get_ports -filter "direction == output" m_axi_*] \
  job_cpl in [get_ports {job_valid job_data[*] cpl_ready}] \
  job_cpl out [get_ports {job_ready cpl_valid cpl_data[*]}] \
  reg in [get_ports -filter "direction == input" reg_*] \
  reg out [get_ports -filter "direction == output" reg_*] \
  scan in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}] \
  scan out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}] \
  scan_cfg in [get_ports {scan_in[8]}] \
  scan_cfg out [get_ports {scan_out[8]}]]

set lines {}
set failed 0
foreach {interface direction ports} $interfaces {
  foreach {check delay} {setup max hold min} {
    set report $out/${top_stepping}_${top_corner}_${interface}_${direction}_$check.rpt
    set side [expr {$direction eq "in" ? "-from" : "-to"}]
    report_checks $side $ports -path_delay $delay -format full_clock_expanded -digits 1 > $report

    set channel [open $report]
    set paths {}
    set starts 0
    set start ""
    set end ""
    foreach line [split [read $channel] \n] {
      if {[regexp {^Startpoint: (\S+)} $line -> start]} {
        incr starts
      }
      regexp {^Endpoint: (\S+)} $line -> end
      if {[regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)$} $line -> slack]} {
        lappend paths [list $slack $start $end]
        set start ""
        set end ""
      }
    }
    close $channel
    if {![llength $paths]} {
      stop "no $check path in $report"
    }
    if {$starts != [llength $paths]} {
      stop "$starts paths but [llength $paths] slacks in $report"
    }
    lassign [lindex [lsort -real -index 0 $paths] 0] slack start end
    set status [expr {$slack < 0 ? "FAIL" : "PASS"}]
    if {$slack < 0} {
      incr failed
    }
    lappend lines "$status $top_stepping $top_corner $interface $direction $check $slack $start $end"
  }
}

set channel [open $summary w]
puts $channel "# generated by checks/top/top_timing.tcl from $liberty"
puts $channel "# unconstrained: the two reset pins and $constant_outputs outputs without an arc in the view"
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
if {$failed} {
  stop "$failed of [llength $lines] checks with negative slack at $top_corner"
}
