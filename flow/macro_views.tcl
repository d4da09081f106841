lassign $argv out
file mkdir $out
foreach view [lrange $argv 1 end] {
  set in [open $view]
  set text [read $in]
  close $in
  switch [file extension $view] {
    .lef {
      # The kit gives the SRAM inputs no antenna gate area, so the router would not protect them

      set text [regsub -all {(\n\s*DIRECTION INPUT ;)} $text "\\1\n      ANTENNAGATEAREA 0.06 ;"]
    }
    .lib {
      # No kit cell drives the 0.04 ns slew asked at the address and mask pins, which stops repair
      # at the slow corner; the constraints set the limit there instead

      set text [regsub -all {\n\s*max_transition\s*:\s*0\.04\s*;} $text ""]
    }
  }
  set copy [open [file join $out [file tail $view]] w]
  puts -nonewline $copy $text
  close $copy
}
