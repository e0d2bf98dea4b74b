# Output port removal

proc fail {message} {
  puts stderr "remove ports: $message"
  exit 1
}

proc name_pattern {name} {
  return [string map {[ \\[ ] \\] . \\. $ \\$} $name]
}

lassign $argv source target top
set ports [lrange $argv 3 end]
puts "remove ports: [join $ports {, }] from $top"

set file [open $source]
set text [read $file]
close $file

# Find the port list of the module
if {![regexp -indices "module\\s+$top\\s*\\((\[^;\]*)\\)\\s*;" $text header list]} {
  fail "no module $top in $source"
}
lassign $list first last
set names [string range $text $first $last]

# Take each port off the list
foreach port $ports {
  set pattern "(^|,)\\s*[name_pattern $port]\\s*(,|$)"
  if {![regsub $pattern $names {\1} names]} {
    fail "no port $port in the header of $top"
  }
  regsub {,\s*$} $names {} names
}
set text [string replace $text $first $last $names]

# Declare each one as a wire
foreach port $ports {
  set pattern "\\moutput(\\s+(wire\\s+)?(\\\[\[^\]\]*\\\])?\\s*)[name_pattern $port]\\s*;"
  if {[regsub -all $pattern $text "wire\\1$port;" text] != 1} {
    fail "no single output declaration of $port in $top"
  }
}

set file [open $target w]
puts -nonewline $file $text
close $file
puts "remove ports: wrote $target"
