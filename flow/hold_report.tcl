source [file join [file dirname [info script]] setup.tcl]
load_design $RESULTS_DIR/finish.odb
read_spef -corner fast $RESULTS_DIR/finish.spef
read_constraints_behind_tree
set block [ord::get_db_block]

# first buffer of each port
# Hold repair resizes port buffers to hold cells and can place its own cell on a port's
# net, so the buffer next to the port counts as the port buffer whatever its master or name.
# The clock ports lead into their own trees and are left out.
foreach port $CLOCK_PORTS {
  if {[$block findBTerm $port] eq "NULL"} {
    error "hold_report: clock port $port is not in the design"
  }
}
set port_buffers [dict create]
set ports [open $REPORTS_DIR/port_buffers.tsv w]
puts $ports "port\tdirection\tcell\tmaster\tpins"
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {[$bterm getSigType] ne "SIGNAL" || [lsearch -exact $CLOCK_PORTS $port] >= 0} {
    continue
  }
  set direction [$bterm getIoType]
  if {$direction ni {INPUT OUTPUT}} {
    error "hold_report: port $port has direction $direction, which has no port buffer rule"
  }
  set net [$bterm getNet]
  set pins 0
  set buffers {}
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      incr pins
      set inst [$iterm getInst]
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      if {($direction eq "INPUT" && [$iterm isInputSignal]) || ($direction eq "OUTPUT" && [$iterm isOutputSignal])} {
        lappend buffers [$inst getName]
      }
    }
  }
  # Repair can split a port's net between buffers of its own. They are all port buffers
  # unless one of them is a hold cell, which leaves the first buffer undecided.
  if {[llength $buffers] > 1} {
    foreach name $buffers {
      if {[regexp {^HB[0-9]} [[[$block findInst $name] getMaster] getName]] || [regexp {^(hold|eco_hold)[0-9]*$} $name]} {
        error "hold_report: port $port has [llength $buffers] buffers on its net ([join $buffers {, }]), so its first buffer is not decided"
      }
    }
  }
  if {[llength $buffers] == 0} {
    puts $ports "$port\t$direction\t-\t-\t$pins"
    continue
  }
  foreach name $buffers {
    set master [[[$block findInst $name] getMaster] getName]
    puts $ports "$port\t$direction\t$name\t$master\t$pins"
    if {![dict exists $port_buffers $name]} {
      dict set port_buffers $name [expr {$direction eq "INPUT" ? "$port\t-" : "-\t$port"}]
    }
  }
}
close $ports

# hold cells by the path that they pad: the startpoint and endpoint of the
# worst hold path at the fast corner through each of them
set out [open $REPORTS_DIR/hold_cells.tsv w]
puts $out "cell\tmaster\tkind\tstartpoint\tendpoint"
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $port_buffers $name]} {
    puts $out "$name\t$master\tport buffer\t[dict get $port_buffers $name]"
    continue
  }
  if {![regexp {^HB[0-9]} $master] && ![regexp {^(hold|eco_hold)[0-9]*$} $name]} {
    continue
  }
  set output [get_pins -quiet "$name/Y"]
  set paths [find_timing_paths -path_delay min -corner fast -through $output]
  if {[llength $paths] == 0} {
    puts $out "$name\t$master\tuntimed\t-\t-"
    continue
  }
  set path [lindex $paths 0]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set end_name [get_full_name $end]
  if {[get_property $end is_port]} {
    set kind output
  } elseif {[regexp {/SI$} $end_name]} {
    set kind scan
  } elseif {[get_property $start is_port]} {
    set kind input
  } else {
    set kind register
  }
  puts $out "$name\t$master\t$kind\t[get_full_name $start]\t$end_name"
}
close $out
