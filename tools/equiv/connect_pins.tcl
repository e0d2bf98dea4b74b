# Instance pin reconnection

proc fail {message} {
  puts stderr "connect pins: $message"
  exit 1
}

lassign $argv source target
set connections [lrange $argv 2 end]
if {[llength $connections] == 0 || [llength $connections] % 3 != 0} {
  fail "give instance, pin and connection in threes"
}

set file [open $source]
set text [read $file]
close $file

foreach {inst pin connection} $connections {
  puts "connect pins: $inst/$pin to $connection"

  # Find the instance and the end of its pin list
  set name [string map {. \\. [ \\[ ] \\] $ \\$} $inst]
  if {[regexp -all "\\s$name\\s*\\(" $text] != 1
      || ![regexp -indices "\\s$name\\s*\\(" $text header]} {
    fail "no single instance $inst in $source"
  }
  set start [lindex $header 1]
  set end [string first ");" $text $start]

  # Replace what the pin connects to
  if {![regexp -indices -start $start "\\.$pin\\s*\\(\[^()\]*\\)" $text found] || [lindex $found 0] > $end} {
    fail "no pin $pin on $inst"
  }
  lassign $found first last
  set text [string replace $text $first $last ".$pin\($connection\)"]
}

set file [open $target w]
puts -nonewline $file $text
close $file
puts "connect pins: wrote $target"
