# Reads the overflow from router output written for this test: a full
# route's table, an incremental route that warns, one that does not, and a
# table whose total line is damaged, on which the reader must fail.
proc flow_fail {stage lines} {
  puts "FLOW FAIL $stage: [join $lines]"
  exit 1
}
source [file join [file dirname [info script]] .. .. .. flow scripts grt_checks.tcl]

set full {[INFO GRT-0096] Final congestion report:
Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
---------------------------------------------------------------------------------------
M2             2544655       1258631           49.46%            11 /  1 / 89050
M3             3132739       1541638           49.21%             2 / 20 / 75736
---------------------------------------------------------------------------------------
Total          5677394       2800269           49.32%            13 / 21 / 164786
}
set expected [list $full 164786 \
  {[WARNING GRT-0115] Global routing finished with congestion.} -1 \
  {[INFO GRT-0018] Total wirelength: 1342124 um} 0]
foreach {log count} $expected {
  set got [router_overflow $log]
  if {$got != $count} {
    puts "router_overflow read $got where the text gives $count"
    exit 2
  }
}
puts "router_overflow read the three texts right"
router_overflow [string map {"Total          5677394" "Total  n/a"} $full]
puts "router_overflow passed a damaged table"
exit 2
