# Copies a netlist with output ports of the top module hpe turned into wires,
# since the equivalence check compares no port that scan insertion rewired.
lassign $argv in_file out_file
set ports [lrange $argv 2 end]

set channel [open $in_file]
set text [read $channel]
close $channel

if {![regexp -indices {module\s+hpe\s*\(([^;]*)\)\s*;} $text header port_list]} {
  error "$in_file: no module hpe"
}
set body_end [string first endmodule $text [lindex $header 1]]
set names [lmap name [split [string range $text {*}$port_list] ,] {string trim $name}]
foreach port $ports {
  if {$port ni $names} {
    error "$in_file: hpe has no port $port"
  }
}
set kept [lmap name $names {expr {$name in $ports ? [continue] : $name}}]

set body [string range $text [expr {[lindex $header 1] + 1}] [expr {$body_end - 1}]]
foreach port $ports {
  if {![regsub -line "^(\\s*)output(\\s+\\\[\[^\]\]*\\\])?\\s+$port\\s*;" $body "\\1wire\\2 $port;" body]} {
    error "$in_file: no output declaration of $port in hpe"
  }
}

set channel [open $out_file w]
puts -nonewline $channel [string range $text 0 [expr {[lindex $header 0] - 1}]]
puts -nonewline $channel "module hpe([join $kept {, }]);"
puts -nonewline $channel $body
puts -nonewline $channel [string range $text $body_end end]
close $channel
