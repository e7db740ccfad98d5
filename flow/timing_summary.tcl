# Worst setup and hold in each scene, and total negative slack over all

foreach scene $timing_scenes {
  puts "timing: $scene setup"
  report_checks -scenes $scene -path_delay max -format slack_only -digits 3
  puts "timing: $scene hold"
  report_checks -scenes $scene -path_delay min -format slack_only -digits 3
}
report_tns -max -digits 3
report_tns -min -digits 3
report_clock_skew -digits 3
