if {[llength $argv] != 1} {
  error "usage: tclsh scan_shift.tcl STITCH_LOG"
}
set log [lindex $argv 0]
set file [open $log]
set text [read $file]
close $file

set chains [regexp -all -inline -line {^scan: chain (\d+) on (\S+), (\d+) flops$} $text]
if {![llength $chains]} {
  error "$log reports no scan chain"
}
set seen {}
foreach {line index clock flops} $chains {
  if {[dict exists $seen $index]} {
    error "$log reports chain $index twice"
  }
  dict set seen $index 1
  puts "+chain$index=$flops +chain_clock$index=$clock"
}
puts "+chains=[dict size $seen]"
