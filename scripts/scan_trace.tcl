# The driver of a net: {port BTERM}, {pin ITERM} or nothing.
proc scan_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return {}
}

# The port that clocks a pin, traced back through buffers, inverters and clock gates.
proc scan_clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    lassign [scan_driver $net] kind driver
    if {$kind eq "port"} {
      return [$driver getName]
    }
    if {$kind ne "pin"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# The net behind a port's own buffer, or the port's net where it has none.
proc scan_port_net {bterm} {
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[$bterm getIoType] eq "INPUT" && [llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}
