proc net_driver { net } {
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [list cell $iterm]
    }
  }
  return {}
}

# The clock port behind a flop's clock pin, through clock gates, buffers
# and inverters.
proc clock_root { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set driver [net_driver $net]
    if { [lindex $driver 0] eq "port" } {
      return [lindex $driver 1]
    }
    if { $driver eq "" } {
      return ""
    }
    set inst [[lindex $driver 1] getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|INV)} $master] } {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# A chain must not end on the first stage of a synchronizer, because the
# scan output would then be a second load on a metastable node.
proc first_stage { name } {
  return [regexp {u_[a-z_]*sync[./]stage|u_rst_[a-z]*[./]stage} $name]
}
