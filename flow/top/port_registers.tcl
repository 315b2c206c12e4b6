# Port registers of the top

# Return the flops next to a data port
# A port register stands next to a data port, with buffers and inverters
# alone between them. scan_en reaches every flop and is left out.
proc passes_signal {inst} {
  return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

proc port_registers {} {
  set block [ord::get_db_block]
  set found {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in {clk axi_clk scan_en}} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      set nets [list $net]
      while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {[string match "SDFH*" [[$inst getMaster] getName]]} {
            dict set found [$inst getName] $inst
          } elseif {[$iterm isInputSignal] && [passes_signal $inst]} {
            lappend nets [[$inst findITerm Y] getNet]
          }
        }
      }
    } else {
      for {set step 0} {$step < 64} {incr step} {
        set driver ""
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          }
        }
        if {$driver eq "" || ![passes_signal $driver]} {
          break
        }
        set net [[$driver findITerm A] getNet]
      }
      if {$driver ne "" && [string match "SDFH*" [[$driver getMaster] getName]]} {
        dict set found [$driver getName] $driver
      }
    }
  }
  return $found
}
