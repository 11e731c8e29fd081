# spares that a metal-only change uses, listed in SPARES_USED (name first on each line)
set ::used_spares [dict create]
if {[info exists ::env(SPARES_USED)]} {
  set file [open $::env(SPARES_USED)]
  foreach line [split [read $file] \n] {
    if {$line ne "" && [string index $line 0] ne "#"} {
      dict set ::used_spares [lindex $line 0] 1
    }
  }
  close $file
}

# whether an instance, or a pin given as INSTANCE/PIN, belongs to a used spare
proc used_spare {name} {
  dict exists $::used_spares [lindex [split [string map {\\ {}} $name] /] 0]
}
