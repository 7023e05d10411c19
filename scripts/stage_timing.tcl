# Timing report of a routed stage

# Report setup, hold and reset checks on the parasitics in place
proc report_stage_timing {stage} {
  foreach mode {func shift} {
    set_mode $mode
    puts "$stage: worst setup paths, $mode at ss"
    report_checks -scenes ss_$mode -path_delay max -format end -group_path_count 10
    report_checks -scenes ss_$mode -path_delay max -group_path_count 1 -fields {slew cap fanout}
  }
  set_mode func
  puts "$stage: worst hold paths, func at ff"
  report_checks -scenes ff_func -path_delay min -format end -group_path_count 5
  report_checks -scenes ff_func -path_delay min -group_path_count 1 -fields {slew cap fanout}
  puts "$stage: worst recovery and removal"
  report_checks -scenes ss_func -path_delay max -path_group asynchronous -format end -group_path_count 3
  report_checks -scenes ff_func -path_delay min -path_group asynchronous -format end -group_path_count 3
  set summary {}
  lappend summary [format "ss_func functional wns %.3f tns %.3f" {*}[functional_slack]]
  foreach scene {ss_func ss_shift} {
    set_mode [lindex [split $scene _] 1]
    lappend summary [format "%s wns %.3f tns %.3f" $scene \
      [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene]]
  }
  set_mode func
  lappend summary [format "ff_func hold %.3f" [sta::worst_slack -min -scene ff_func]]
  puts "$stage: timing [join $summary {, }]"
}

# Report the clock's insertion delay at both corners
proc report_insertion_delay {stage} {
  foreach scene {ss_func ff_func} {
    report_clock_latency -clock clk -scenes $scene
  }
  report_clock_skew -clock clk
}
