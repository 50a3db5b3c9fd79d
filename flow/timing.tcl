# ===========================================================================
# timing.tcl  Placed timing of pfe at the slow corner
# ===========================================================================

source [file join [file dirname [info script]] settings.tcl]

read_stage place_detail
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Corner and margins
# ---------------------------------------------------------------------------

# Slow corner with 5% OCV and the SDC's uncertainties, as at sign-off; ideal
# clocks, since no tree is built yet, with the latencies of the part's clock
# plan where it has one.
set_timing_derate -early $derate_early
set_timing_derate -late  $derate_late
set clock_line "ideal clocks"
if {$clock_prediction eq "trial_tree"} {
  source [file join [file dirname [info script]] clock_plan_procs.tcl]
  apply_clock_plan $flow_dir/clock_plan.tsv
  set clock_line "clock plan"
}
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

# Paths are grouped by their capturing clock.
set report $flow_dir/timing.rpt
report_checks -path_delay max -group_path_count 1 -format slack_only > $report
report_checks -path_delay max -group_path_count $worst_path_count -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 2 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay max -group_path_count 20 -format end -digits 3 >> $report
set heading [open $report a]
puts $heading "\nSlew, capacitance and fanout: violators only, none when nothing follows"
close $heading
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

set worst [worst_slack -max]
set total [total_negative_slack -max]
set hold  [worst_slack -min]
puts [format "timing: setup wns %.3f ns, tns %.3f ns, hold wns %.3f ns (slow corner, placed, %s)" \
        $worst $total $hold $clock_line]

# ---------------------------------------------------------------------------
# Unconstrained endpoints
# ---------------------------------------------------------------------------

utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set findings [string trim [utl::teeStringEnd]]
if {$findings ne ""} {
  error "timing: endpoints without constraints, or registers without a clock"
}

set passed [open $flow_dir/timing.passed w]
puts $passed [format "setup wns %.3f ns, tns %.3f ns, hold wns %.3f ns" $worst $total $hold]
close $passed
