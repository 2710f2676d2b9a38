proc usage {} {
  puts stderr "usage: tclsh scripts/run_stage.tcl STAMP \[-in FILE...\] \[-out FILE...\] \[-log FILE\] -- COMMAND \[ARG...\]"
  exit 2
}

set stamp [lindex $argv 0]
set inputs {}
set outputs {}
set log ""
set list ""
set command {}
for {set index 1} {$index < [llength $argv]} {incr index} {
  set word [lindex $argv $index]
  switch -- $word {
    -in {
      set list inputs
    }
    -out {
      set list outputs
    }
    -log {
      incr index
      set log [lindex $argv $index]
      set list ""
    }
    -- {
      set command [lrange $argv [expr {$index + 1}] end]
      break
    }
    default {
      if {$list eq ""} {
        usage
      }
      lappend $list $word
    }
  }
}
if {$stamp eq "" || ![llength $command]} {
  usage
}

# digest
# The stamp holds the command and the content of every input, so a changed date
# alone never reruns a stage. It is written only after the command succeeds.
set lines [list "command: $command"]
foreach file [lsort -unique $inputs] {
  if {![file isfile $file]} {
    puts stderr "$stamp: input $file is missing"
    exit 1
  }
  lappend lines [exec sha256sum $file]
}
set digest [join $lines \n]

# up to date
set current 1
foreach file $outputs {
  if {![file exists $file]} {
    set current 0
  }
}
if {$current && [file exists $stamp]} {
  set channel [open $stamp]
  set previous [read -nonewline $channel]
  close $channel
  if {$previous eq $digest} {
    puts "[file rootname [file tail $stamp]]: inputs unchanged"
    exit 0
  }
}

# run
file delete $stamp
file mkdir [file dirname $stamp]
set start [clock seconds]
if {$log ne ""} {
  file mkdir [file dirname $log]
  set status [catch {exec {*}$command |& tee $log >@ stdout} message]
} else {
  set status [catch {exec {*}$command >@ stdout 2>@ stderr} message]
}
set seconds [expr {[clock seconds] - $start}]
if {$status} {
  puts stderr "[file rootname [file tail $stamp]]: failed after $seconds s: $message"
  exit 1
}
foreach file $outputs {
  if {![file exists $file]} {
    puts stderr "[file rootname [file tail $stamp]]: $file was not written"
    exit 1
  }
}
set channel [open $stamp w]
puts $channel $digest
close $channel
puts "[file rootname [file tail $stamp]]: done in $seconds s"
