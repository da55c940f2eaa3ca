# Synthesized netlists compared by structure, for a functional ECO on a routed database

# A synthesized netlist as arrays: master($name), pins($name) as a dict of
# pin to net, bus pins split into bits, and the ports by direction.
proc read_netlist {file prefix} {
  upvar #0 ${prefix}_master master ${prefix}_pins pins ${prefix}_inputs inputs ${prefix}_outputs outputs
  array unset master
  array unset pins
  set inputs {}
  set outputs {}
  set handle [open $file]
  set text [read $handle]
  close $handle
  regsub -all {/\*.*?\*/} $text {} text

  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {[regexp {^(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$} $statement -> direction high low name]} {
      if {$high eq ""} {
        set bits [list $name]
      } else {
        set bits {}
        for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
          lappend bits "$name\[$bit\]"
        }
      }
      lappend ${direction}s {*}$bits
      continue
    }
    if {[regexp {^(module|wire|endmodule|assign)\M} $statement]} {
      continue
    }
    if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> cell name body]} {
      continue
    }
    set name [plain_name $name]
    set master($name) $cell
    set connections {}
    foreach {- pin value} [regexp -all -inline {\.(\w+)\(\s*(\{[^\}]*\}|\\\S+|[^\s()]*)\s*\)} $body] {
      if {[string index $value 0] eq "\{"} {
        set bits [lmap bit [split [string trim $value "{} "] ,] { plain_name $bit }]
        set index [llength $bits]
        foreach bit $bits {
          dict set connections "$pin\[[incr index -1]\]" $bit
        }
      } elseif {$value ne ""} {
        dict set connections $pin [plain_name $value]
      }
    }
    set pins($name) $connections
  }
}

proc plain_name {name} {
  set name [string trim $name]
  if {[string index $name 0] eq "\\"} {
    set name [string range $name 1 end]
  }
  return $name
}

# The database escapes brackets in instance and net names.
proc database_name {name} {
  string map {[ \\[ ] \\]} $name
}

# pins' directions, from the masters that the libraries' LEF gave
proc is_output {cell pin} {
  set key $cell/$pin
  if {![info exists ::output_pin($key)]} {
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
      error "no LEF view of $cell"
    }
    set term [$master findMTerm $pin]
    if {$term eq "NULL"} {
      error "$cell has no pin $pin"
    }
    set ::output_pin($key) [expr {[$term getIoType] eq "OUTPUT"}]
  }
  return $::output_pin($key)
}

# Flops, latches, clock gates, tie cells and macros bound the cones; what
# lies between them is compared by structure.
proc is_boundary {cell} {
  if {[regexp {^sg13g2_(s?df|dl[hl]|s?lgcp|tie)} $cell]} {
    return 1
  }
  return [[[ord::get_db] findMaster $cell] isBlock]
}

proc is_buffer {cell} {
  regexp {^sg13g2_(buf|dlygate)} $cell
}

proc is_clock_pin {cell pin} {
  expr {[is_boundary $cell] && $pin in {CLK GATE_N A_CLK B_CLK clk}}
}

# drivers of each net: {instance pin}, or {} for an input port
proc index_drivers {prefix} {
  upvar #0 ${prefix}_master master ${prefix}_pins pins ${prefix}_inputs inputs ${prefix}_driver driver \
    ${prefix}_loads loads
  array unset driver
  array unset loads
  foreach port $inputs {
    set driver($port) {}
  }
  foreach name [array names master] {
    dict for {pin net} $pins($name) {
      if {[is_output $master($name) $pin]} {
        set driver($net) [list $name $pin]
      } else {
        lappend loads($net) [list $name $pin]
      }
    }
  }
}

# Cell functions from Liberty, as Tcl expressions over the input pins
proc read_functions {liberty} {
  set handle [open $liberty]
  set cell ""
  set pin ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> cell]} {
      continue
    }
    if {[regexp {^\s*pin\s*\(\s*"?(\w+)"?\s*\)} $line -> pin]} {
      continue
    }
    if {[regexp {^\s*function\s*:\s*"([^"]*)"} $line -> function]} {
      set function [string map {! ~ * & + |} $function]
      regsub -all {[A-Za-z_]\w*} $function {$in(&)} function
      regsub -all {^0$} $function {0} function
      regsub -all {^1$} $function {$::all_ones} function
      set ::function($cell/$pin) $function
    }
  }
  close $handle
}

# Signals are told apart by simulation: every port, register and macro
# output takes the same patterns in both netlists, and a net's signature is
# its value in each. Two nets with equal signatures are taken as equal. The
# patterns come in blocks of 16,384, and in some blocks each leaf is biased
# towards 0 or 1 (1/4, 3/4, 1/16, 15/16), so that decoders of one address
# in a wide register are excited too. The sign-off's equivalence proof of
# the final netlist against the new one checks the result.
set ::pattern_bits 262144
set ::all_ones [expr {(1 << $::pattern_bits) - 1}]
expr {srand(1)}

proc uniform_words {count} {
  set words {}
  for {set index 0} {$index < $count} {incr index} {
    set hex ""
    for {set word 0} {$word < $::pattern_bits / 32} {incr word} {
      append hex [format %08x [expr {int(rand() * 4294967296.0)}]]
    }
    lappend words [expr "0x$hex"]
  }
  return $words
}

proc bias_masks {} {
  set block 16384
  set schedule {half half half half quarter three_quarters sixteenth fifteen_sixteenths
    half quarter three_quarters sixteenth fifteen_sixteenths sixteenth fifteen_sixteenths half}
  foreach kind [lsort -unique $schedule] {
    set ::bias_mask($kind) 0
  }
  set ones [expr {(1 << $block) - 1}]
  set index 0
  foreach kind $schedule {
    set ::bias_mask($kind) [expr {$::bias_mask($kind) | ($ones << ($index * $block))}]
    incr index
  }
}

# Each leaf's uniform words are pool words rotated and combined, which is
# far quicker than drawing every bit.
proc uniform_leaf_word {} {
  set bits $::pattern_bits
  set first [lindex $::pool [expr {int(rand() * [llength $::pool])}]]
  set second [lindex $::pool [expr {int(rand() * [llength $::pool])}]]
  set turn [expr {1 + int(rand() * ($bits - 1))}]
  expr {$first ^ ((($second << $turn) | ($second >> ($bits - $turn))) & $::all_ones)}
}

proc leaf_signature {key} {
  if {![info exists ::leaf_value($key)]} {
    if {![info exists ::pool]} {
      set ::pool [uniform_words 64]
      bias_masks
    }
    lassign [lmap index {1 2 3 4} { uniform_leaf_word }] a b c d
    set ::leaf_value($key) [expr {($a & $::bias_mask(half))
      | ($a & $b & $::bias_mask(quarter)) | (($a | $b) & $::bias_mask(three_quarters))
      | ($a & $b & $c & $d & $::bias_mask(sixteenth)) | (($a | $b | $c | $d) & $::bias_mask(fifteen_sixteenths))}]
  }
  return $::leaf_value($key)
}

proc signal_id {prefix net} {
  upvar #0 ${prefix}_master master ${prefix}_pins pins ${prefix}_driver driver ${prefix}_id id
  if {[info exists id($net)]} {
    return $id($net)
  }
  if {![info exists driver($net)]} {
    set value [leaf_signature "undriven $prefix $net"]
  } elseif {$driver($net) eq {}} {
    set value [leaf_signature "port $net"]
  } else {
    lassign $driver($net) name pin
    set cell $master($name)
    if {[is_boundary $cell] && ![string match sg13g2_tie* $cell]} {
      set value [leaf_signature "$name/$pin"]
    } else {
      if {![info exists ::function($cell/$pin)]} {
        error "no function of $cell/$pin in Liberty"
      }
      array unset in
      dict for {input net_in} $pins($name) {
        if {![is_output $cell $input]} {
          set in($input) [signal_id $prefix $net_in]
        }
      }
      set value [expr "($::function($cell/$pin)) & \$::all_ones"]
    }
  }
  set id($net) $value
  return $value
}

# signatures are filed by their first 64 patterns
proc signature_key {value} {
  expr {$value & 0xFFFFFFFFFFFFFFFF}
}

# the frozen netlist's driver of a signature, or {}
proc reused_driver {value} {
  set key [signature_key $value]
  if {[info exists ::reused($key)]} {
    foreach {candidate driver} $::reused($key) {
      if {$candidate == $value} {
        return $driver
      }
    }
  }
  return {}
}

# Compares the frozen netlist (prefix old) with the new one (prefix new).
# Sets ::changed_ends (instance pin new-net, with the output ports under
# the instance name PORT), ::new_boundary, ::gone_boundary, ::built (the new
# netlist's cells that the changed ends need and the frozen one lacks) and
# ::reused (signatures with the frozen netlist's driver of each).
proc compare_netlists {} {
  interp recursionlimit {} 100000
  index_drivers old
  index_drivers new
  array unset ::reused
  foreach net [lsort [array names ::old_driver]] {
    set value [signal_id old $net]
    if {$::old_driver($net) ne {} && ![is_buffer $::old_master([lindex $::old_driver($net) 0])]
        && [reused_driver $value] eq {}} {
      lappend ::reused([signature_key $value]) $value $::old_driver($net)
    }
  }

  set ::changed_ends {}
  set ::new_boundary {}
  set ::gone_boundary {}
  foreach name [lsort [array names ::new_master]] {
    set cell $::new_master($name)
    if {![is_boundary $cell] || [string match sg13g2_tie* $cell]} {
      continue
    }
    if {![info exists ::old_master($name)]} {
      lappend ::new_boundary $name
    } elseif {$::old_master($name) ne $cell} {
      error "$name is $::old_master($name) in the frozen netlist and $cell in the new one"
    }
    dict for {pin net} $::new_pins($name) {
      if {[is_output $cell $pin] || [is_clock_pin $cell $pin]} {
        continue
      }
      set value [signal_id new $net]
      if {[lsearch -exact $::new_boundary $name] >= 0 || ![dict exists $::old_pins($name) $pin]
          || [signal_id old [dict get $::old_pins($name) $pin]] != $value} {
        lappend ::changed_ends [list $name $pin $net]
      }
    }
  }
  foreach name [lsort [array names ::old_master]] {
    if {[is_boundary $::old_master($name)] && ![string match sg13g2_tie* $::old_master($name)]
        && ![info exists ::new_master($name)]} {
      lappend ::gone_boundary $name
    }
  }
  foreach port $::new_outputs {
    set value [signal_id new $port]
    if {[lsearch -exact $::old_outputs $port] < 0 || [signal_id old $port] != $value} {
      lappend ::changed_ends [list PORT $port $port]
    }
  }

  # cones of the changed ends, down to signals that the frozen netlist has
  set ::built {}
  set ::reused_cells {}
  set visited {}
  set pending [lmap end $::changed_ends { lindex $end 2 }]
  foreach name $::new_boundary {
    dict for {pin net} $::new_pins($name) {
      if {![is_output $::new_master($name) $pin] && ![is_clock_pin $::new_master($name) $pin]} {
        lappend pending $net
      }
    }
  }
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $visited $net]} {
      continue
    }
    dict set visited $net 1
    if {[is_reused $net]} {
      lappend ::reused_cells [lindex [reused_driver [signal_id new $net]] 0]
      continue
    }
    if {![info exists ::new_driver($net)] || $::new_driver($net) eq {}} {
      continue
    }
    set name [lindex $::new_driver($net) 0]
    if {[is_boundary $::new_master($name)] && ![string match sg13g2_tie* $::new_master($name)]} {
      continue
    }
    lappend ::built $name
    dict for {pin input} $::new_pins($name) {
      if {![is_output $::new_master($name) $pin]} {
        lappend pending $input
      }
    }
  }
  set ::built [lsort -unique $::built]
  set ::reused_cells [lsort -unique $::reused_cells]
}

# whether a signal of the new netlist can be taken from the frozen layout
proc is_reused {net} {
  set driver [reused_driver [signal_id new $net]]
  if {$driver eq {}} {
    return 0
  }
  if {[info exists ::layout_has]} {
    return [{*}$::layout_has {*}$driver]
  }
  return 1
}

# the frozen netlist's cells that fed only the changed ends, and that the
# new cones do not take over
proc dead_cells {} {
  set alive {}
  set pending {}
  foreach name $::reused_cells {
    dict for {pin net} $::old_pins($name) {
      if {[is_output $::old_master($name) $pin]} {
        lappend pending [list REUSED $pin $net]
      }
    }
  }
  foreach name [array names ::old_master] {
    if {[is_boundary $::old_master($name)] && ![string match sg13g2_tie* $::old_master($name)]} {
      dict for {pin net} $::old_pins($name) {
        if {![is_output $::old_master($name) $pin]} {
          lappend pending [list $name $pin $net]
        }
      }
    }
  }
  foreach port $::old_outputs {
    lappend pending [list PORT $port $port]
  }
  set changed {}
  foreach end $::changed_ends {
    dict set changed [lrange $end 0 1] 1
  }
  set nets {}
  foreach end $pending {
    lassign $end name pin net
    if {![dict exists $changed [list $name $pin]] || [lsearch -exact $::gone_boundary $name] >= 0} {
      lappend nets $net
    }
  }
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {![info exists ::old_driver($net)] || $::old_driver($net) eq {}} {
      continue
    }
    set name [lindex $::old_driver($net) 0]
    if {[dict exists $alive $name] || [is_boundary $::old_master($name)]} {
      continue
    }
    dict set alive $name 1
    dict for {pin input} $::old_pins($name) {
      if {![is_output $::old_master($name) $pin]} {
        lappend nets $input
      }
    }
  }
  set dead {}
  foreach name [array names ::old_master] {
    if {![is_boundary $::old_master($name)] && ![dict exists $alive $name]} {
      lappend dead $name
    }
  }
  return [lsort $dead]
}
