set report [open $::env(PLACED_TIMING) r]
set wns [lindex [gets $report] 1]
close $report
puts "placed wns $wns ps"
if {$wns < 0} {
  error "placed setup slack is negative: $wns ps"
}
