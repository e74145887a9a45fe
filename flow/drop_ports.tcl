# Copies a flat netlist from stdin to stdout with the named output ports made wires

set text [read stdin]
foreach port $argv {
  set header_pattern "\[(,\]\\s*[string map {[ \\[ ] \\]} $port]\\s*(?=\[,)\])"
  if {![regexp -indices $header_pattern $text where]} { error "port $port is not in the module header" }
  lassign $where first last
  set cut [string range $text $first $last]
  if {[string index $cut 0] eq "("} {
    set text [string replace $text [expr {$first + 1}] [expr {$last + 1}] ""]
  } else {
    set text [string replace $text $first $last ""]
  }
  if {![regsub "(\n\\s*)output(\\s+\\\[\[^\]\]*\\\])?\\s+$port\\s*;" $text "\\1wire\\2 $port;" text]} {
    error "no output declaration of $port"
  }
}
puts -nonewline $text
