# Reference registers of the port budgets in a written SDC

# Each clock in clocks must take every input and output delay from exactly one register. Returns
# the clock's reference pin by clock, in the order of clocks.
proc read_port_references {path clocks} {
  set channel [open $path]
  set text [read $channel]
  close $channel

  set found {}
  foreach line [split $text "\n"] {
    if {![regexp {^set_(input|output)_delay } $line]} continue
    if {![regexp {\-clock \[get_clocks \{(\w+)\}\]} $line -> clock]} continue
    if {![regexp { -reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin]} continue
    if {![dict exists $found $clock] || $pin ni [dict get $found $clock]} {
      dict lappend found $clock $pin
    }
  }

  set references {}
  foreach clock $clocks {
    set pins {}
    if {[dict exists $found $clock]} {
      set pins [dict get $found $clock]
    }
    if {[llength $pins] != 1} {
      error [string trimright "$path gives $clock [llength $pins] reference registers [join $pins {, }]"]
    }
    dict set references $clock [lindex $pins 0]
  }
  return $references
}
