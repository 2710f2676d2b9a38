# usage: tclsh scripts/views_sdc.tcl MODE_SDC VIEWS_SDC
lassign $argv source target
if {$source eq "" || $target eq ""} {
  puts stderr "usage: tclsh scripts/views_sdc.tcl MODE_SDC VIEWS_SDC"
  exit 2
}

# The timing views are written without the input driving cell, which
# write_timing_model would count into every arc, and with scan_en free, so
# that they carry the arcs of both modes and the integrator's constraints
# choose between them. Each dropped line stays as a comment.
set reasons [dict create \
  {^set_driving_cell } "left out of the views, where it would count into every arc" \
  {^set_case_analysis 0 \[get_ports scan_en\]$} "left out of the views, which carry the arcs of both modes"]

set channel [open $source]
set lines [split [read -nonewline $channel] \n]
close $channel

set output [list "# $target, written by scripts/views_sdc.tcl from $source"]
set dropped 0
foreach line $lines {
  set reason ""
  dict for {pattern text} $reasons {
    if {[regexp $pattern [string trim $line]]} {
      set reason $text
    }
  }
  if {$reason eq ""} {
    lappend output $line
  } else {
    lappend output "# $reason: [string trim $line]"
    incr dropped
  }
}
if {$dropped != [dict size $reasons]} {
  puts stderr "$source: $dropped of [dict size $reasons] lines to leave out were found"
  exit 1
}

set channel [open $target w]
puts $channel [join $output \n]
close $channel
puts "views constraints: $target, $dropped lines left out"
