# Copy of a netlist with some outputs turned into wires, for the equivalence check
lassign $argv source target ports

set file [open $source]
set text [read $file]
close $file

foreach port $ports {
  regsub -line "^\\s*$port,\\n" $text "" text
  regsub -line ",\\n\\s*$port\\);" $text ");" text
  regsub -line "^(\\s*)output (\\\[\[0-9:\]+\\\] )?$port;" $text "\\1wire \\2$port;" text
}

set file [open $target w]
puts -nonewline $file $text
close $file
