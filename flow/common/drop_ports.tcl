# Netlist copy without some output ports

# Turn the named outputs into plain wires of the top module
# Scan outputs carry the chains in the layout and are tied low in the RTL,
# so they are taken off both sides before a functional comparison.
lassign $argv input output
set ports [lrange $argv 2 end]
set channel [open $input]
set text [read $channel]
close $channel

foreach port $ports {
  set declaration "output(\\s+\\\[\[^\]\]+\\\])?\\s+[string map {[ \\[ ] \\]} $port]\\s*;"
  if {![regsub -- $declaration $text "wire\\1 $port;" text]} {
    error "drop_ports: no output $port in $input"
  }
  set header_start [string first "module " $text]
  set header_end [string first ");" $text $header_start]
  set header [string range $text $header_start $header_end]
  if {![regsub -- "(\[(,\]\\s*)$port\\s*,\\s*" $header {\1} header] && ![regsub -- ",\\s*$port\\s*\\)" $header ")" header]} {
    error "drop_ports: $port is not in the port list of $input"
  }
  set text [string replace $text $header_start $header_end $header]
  puts "drop_ports: $port is now a wire"
}

set channel [open $output w]
puts -nonewline $channel $text
close $channel
