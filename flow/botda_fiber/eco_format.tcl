# ------------------------------------------------------------------------------
# eco_format.tcl : FORMAT register wired from spare cells
# ------------------------------------------------------------------------------

# Only connections change, so that the base layers stay as release 1.1 drew
# them. Nets are found by the RTL's register names, never by names that
# synthesis or the layout made up.

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set reach  [expr {$::env(SPARE_REACH) * $dbu}]
set fanout $::env(CTS_CLUSTER_SIZE)
set prefix $::env(SPARE_PREFIX)
set report [open $::env(ECO_REPORT) w]

proc say {line} {
  puts $::report $line
  puts $line
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc microns {value} {
  return [format %.1f [expr {double($value) / $::dbu}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# ------------------------------------------------------------------------------
# Registers by their RTL names
# ------------------------------------------------------------------------------
# Synthesis appends the flop's type to each register's name, and the database
# escapes its brackets.
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  set cut [string first {$_} $name]
  if {$cut > 0} {
    set register([string range $name 0 [expr {$cut - 1}]]) $inst
  }
}

proc register {name} {
  if {![info exists ::register($name)]} {
    utl::error FLW 980 "Register $name is not in the design."
  }
  return $::register($name)
}

proc output_net {name} {
  set net [[[register $name] findITerm Q] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 981 "Register $name drives no net."
  }
  return $net
}

# ------------------------------------------------------------------------------
# Nets that must keep their wires
# ------------------------------------------------------------------------------
# Wires on the held layers must stay as drawn, so a net with wire there can
# lose pins but is never tapped where a buffered copy of it will serve. The
# list comes from the start database's DEF.
set held_file [open $::env(ECO_HELD_NETS)]
foreach name [split [string trim [read $held_file]] "\n"] {
  set held($name) 1
}
close $held_file

proc on_held_layer {net} {
  return [info exists ::held([$net getName])]
}

# The net nearest to a point that carries the same value as the given one:
# the net itself or the output of a buffer that it drives, never one with
# wire on a held layer.
proc tap_point {net point} {
  set best ""
  set candidates [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend candidates [[$inst findITerm X] getNet]
    }
  }
  foreach candidate $candidates {
    if {$candidate eq "NULL" || [on_held_layer $candidate]} {
      continue
    }
    set here [distance $point [centre [[driver_of $candidate] getInst]]]
    foreach iterm [$candidate getITerms] {
      set d [distance $point [centre [$iterm getInst]]]
      if {$d < $here} {
        set here $d
      }
    }
    if {$best eq "" || $here < $best_distance} {
      set best $candidate
      set best_distance $here
    }
  }
  if {$best eq ""} {
    utl::error FLW 982 "[$net getName] has no copy free of the held layers."
  }
  return $best
}

# A net that can take one more load within the fanout limit: the net itself,
# or a spare buffer that takes over one of its loads, a scan load where it
# has one, and drives that load and the new one.
proc source_net {net point role} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] < $::fanout} {
    return $net
  }
  set moved ""
  foreach iterm $loads {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      set moved $iterm
    }
  }
  if {$moved eq ""} {
    foreach iterm $loads {
      set d [distance $point [centre [$iterm getInst]]]
      if {$moved eq "" || $d < $moved_distance} {
        set moved $iterm
        set moved_distance $d
      }
    }
  }
  set branch [gate buf_1 [anchor [$moved getInst]] $role [list A $net]]
  move_pin $moved $branch
  say "fanout: [$net getName] had [llength $loads] loads, [[$moved getInst] getName] moved to [$branch getName]"
  return $branch
}

# ------------------------------------------------------------------------------
# Spare groups
# ------------------------------------------------------------------------------
foreach inst [$block getInsts] {
  if {[regexp "^${prefix}(\[a-z\]+\[0-9\]+)_\[0-9\]+_(.*)\$" [$inst getName] -> group kind]} {
    lappend spares($group,$kind) $inst
    lappend members($group) $inst
  }
}
foreach group [array names members] {
  set x 0
  set y 0
  foreach inst $members($group) {
    lassign [centre $inst] cx cy
    incr x $cx
    incr y $cy
  }
  set n [llength $members($group)]
  set group_centre($group) [list [expr {$x / $n}] [expr {$y / $n}]]
}

# The nearest spare of the given kinds, from the group nearest to the anchor
# point. The first kind wins where a group has both.
proc take_spare {kinds point role} {
  set best ""
  foreach group [array names ::group_centre] {
    foreach kind $kinds {
      if {![info exists ::spares($group,$kind)] || [llength $::spares($group,$kind)] == 0} {
        continue
      }
      set d [distance $point $::group_centre($group)]
      if {$best eq "" || $d < $best_distance} {
        set best $group
        set best_kind $kind
        set best_distance $d
      }
      break
    }
  }
  if {$best eq ""} {
    utl::error FLW 983 "No spare $kinds is left."
  }
  set inst [lindex $::spares($best,$best_kind) 0]
  set ::spares($best,$best_kind) [lrange $::spares($best,$best_kind) 1 end]
  $inst setDoNotTouch 0
  lappend ::used($best) "$best_kind ($role)"
  say [format "spare %-32s %-10s %-14s %s um from its anchor" [$inst getName] $best_kind $role [microns $best_distance]]
  return $inst
}

proc anchor {args} {
  set x 0
  set y 0
  foreach item $args {
    lassign [centre $item] cx cy
    incr x $cx
    incr y $cy
  }
  return [list [expr {$x / [llength $args]}] [expr {$y / [llength $args]}]]
}

# ------------------------------------------------------------------------------
# Connection edits, with the touched nets recorded
# ------------------------------------------------------------------------------
proc touch {net} {
  if {![info exists ::touched([$net getName])]} {
    set ::touched([$net getName]) {}
    $net setDoNotTouch 0
  }
}

proc pin_box {iterm} {
  set box [$iterm getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc move_pin {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    lappend ::touched([$old getName]) [pin_box $iterm]
    $iterm disconnect
  }
  touch $net
  $iterm connect $net
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  touch $net
  return $net
}

# One spare gate: its input pins joined to the given nets and its output to a
# new net, which is returned. A NOR2 may be an AOI21 with A1 and A2 joined.
proc gate {kind point role inputs} {
  set kinds [expr {$kind eq "nor2_1" ? {nor2_1 a21oi_1} : [list $kind]}]
  set inst [take_spare $kinds $point $role]
  set as_aoi [string match *a21oi* [[$inst getMaster] getName]]
  foreach {pin net} $inputs {
    if {$as_aoi && $kind eq "nor2_1"} {
      set pins [expr {$pin eq "A" ? {A1 A2} : {B1}}]
    } else {
      set pins [list $pin]
    }
    foreach name $pins {
      move_pin [$inst findITerm $name] $net
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  set net [new_net eco_$role]
  move_pin $output $net
  set ::gate_inst($role) $inst
  return $net
}

# ------------------------------------------------------------------------------
# FORMAT register
# ------------------------------------------------------------------------------
# The register goes to the spare flop nearest the middle of the four tap
# flops and the write data register, which it reads.
set taps {}
for {set i 0} {$i < $::env(ECO_TAPS)} {incr i} {
  lappend taps [register "u_fir.delay_line\[[expr {8 * $i}]\]\[11\]"]
}
set write_data [register {u_chain.write_data_q[0]}]
set flop [take_spare {sdfrbpq_1} [anchor {*}$taps $write_data] format_q]
set flop_point [centre $flop]
set format_q [new_net eco_format_q]
move_pin [$flop findITerm Q] $format_q

# A buffer drives the four tap reads, which span 450 um.
set format_fanout [gate buf_4 [anchor $flop {*}$taps] format_fanout [list A $format_q]]

# ------------------------------------------------------------------------------
# Tap reads
# ------------------------------------------------------------------------------
# The register's output net keeps its wire and its loads in the multiplier,
# and the XOR drives it. The register, its scan load and the next delay line
# stage move to a new net, which feeds the XOR. The XOR goes near the
# register, so that it takes over the old wire from its driving end and
# none of the wire on held layers is left dangling.
for {set i 0} {$i < [llength $taps]} {incr i} {
  set tap [lindex $taps $i]
  set read_net [[$tap findITerm Q] getNet]
  set xor [take_spare {xor2_1} [centre $tap] tap_$i]
  set sample [new_net eco_tap_sample_$i]
  move_pin [$tap findITerm Q] $sample
  foreach iterm [$read_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
      move_pin $iterm $sample
    }
  }
  set next "u_fir.delay_line\[[expr {8 * $i + 1}]\]\[11\]"
  if {[info exists register($next)]} {
    move_pin [[register $next] findITerm D] $sample
  }
  move_pin [$xor findITerm A] $sample
  move_pin [$xor findITerm B] $format_fanout
  move_pin [$xor findITerm X] $read_net
  set gate_inst(tap_$i) $xor
}

# ------------------------------------------------------------------------------
# Address decode
# ------------------------------------------------------------------------------
# write_format = write_valid & (write_address == 0x004), in three NAND terms
# of NOR pairs, so that only NOR2, NAND2 and inverters are needed.
for {set bit 0} {$bit < 11} {incr bit} {
  set address_reg($bit) [register "u_chain.address_q\[$bit\]"]
  set address($bit) [source_net [output_net "u_chain.address_q\[$bit\]"] [centre $address_reg($bit)] address_$bit]
}
set valid_reg [register u_chain.write_valid_q]
set valid [source_net [output_net u_chain.write_valid_q] [centre $valid_reg] write_valid]

set address_2_n [gate inv_1 [anchor $address_reg(2)] address_2_n [list A $address(2)]]
set zero_01 [gate nor2_1 [anchor $address_reg(0) $address_reg(1)] zero_01 [list A $address(0) B $address(1)]]
set term_23 [gate nor2_1 [anchor $address_reg(3) $address_reg(2)] term_23 [list A $address(3) B $address_2_n]]
set miss_0 [gate nand2_1 [anchor $gate_inst(zero_01) $gate_inst(term_23)] miss_0 [list A $zero_01 B $term_23]]
set zero_45 [gate nor2_1 [anchor $address_reg(4) $address_reg(5)] zero_45 [list A $address(4) B $address(5)]]
set zero_67 [gate nor2_1 [anchor $address_reg(6) $address_reg(7)] zero_67 [list A $address(6) B $address(7)]]
set miss_1 [gate nand2_1 [anchor $gate_inst(zero_45) $gate_inst(zero_67)] miss_1 [list A $zero_45 B $zero_67]]
set zero_89 [gate nor2_1 [anchor $address_reg(8) $address_reg(9)] zero_89 [list A $address(8) B $address(9)]]
set valid_n [gate inv_1 [anchor $valid_reg] valid_n [list A $valid]]
set term_10 [gate nor2_1 [anchor $address_reg(10) $valid_reg] term_10 [list A $address(10) B $valid_n]]
set miss_2 [gate nand2_1 [anchor $gate_inst(zero_89) $gate_inst(term_10)] miss_2 [list A $zero_89 B $term_10]]
set hit_01 [gate nor2_1 [anchor $gate_inst(miss_0) $gate_inst(miss_1)] hit_01 [list A $miss_0 B $miss_1]]
set hit_01_n [gate inv_1 [anchor $gate_inst(hit_01)] hit_01_n [list A $hit_01]]
set flag [register u_sequencer.config_written_q]
set format_hit [gate nor2_1 [anchor $gate_inst(hit_01_n) $gate_inst(miss_2) $flop $flag] format_hit \
  [list A $hit_01_n B $miss_2]]

# The strobe reaches both the register's mux and the flag, 400 um apart.
set write_format [gate buf_4 [anchor $gate_inst(format_hit)] write_format [list A $format_hit]]

# The register holds its value through a mux, as the other settings do.
set write_data_net [source_net [tap_point [output_net {u_chain.write_data_q[0]}] $flop_point] $flop_point write_data]
set format_d [gate mux2_1 [anchor $flop] format_d [list A0 $format_q A1 $write_data_net S $write_format]]
move_pin [$flop findITerm D] $format_d

# ------------------------------------------------------------------------------
# config_written
# ------------------------------------------------------------------------------
# The flag's next state gains write_format & window_open, where window_open
# is state_q == 1. open_window is 0 in that state, so the term is ORed in
# after the clear.
set state_0_reg [register {u_sequencer.state_q[0]}]
set state_1_reg [register {u_sequencer.state_q[1]}]
set state_0 [source_net [output_net {u_sequencer.state_q[0]}] [centre $state_0_reg] state_0]
set state_1 [source_net [output_net {u_sequencer.state_q[1]}] [centre $state_1_reg] state_1]
set flag_d_old [[$flag findITerm D] getNet]
set state_0_n [gate inv_1 [anchor $state_0_reg] state_0_n [list A $state_0]]
set window_open [gate nor2_1 [anchor $state_1_reg $gate_inst(state_0_n)] window_open \
  [list A $state_1 B $state_0_n]]
set flag_d_n [gate a21oi_1 [anchor $flag] flag_d_n [list A1 $write_format A2 $window_open B1 $flag_d_old]]
set flag_d [gate inv_1 [anchor $flag] flag_d [list A $flag_d_n]]
move_pin [$flag findITerm D] $flag_d

# ------------------------------------------------------------------------------
# Clock, reset and scan enable leaves
# ------------------------------------------------------------------------------
# Each is traced up through buffers and inverters to its port, so that only
# a leaf of the right signal and polarity is taken.
proc source_of {net} {
  set inverted 0
  while {1} {
    if {[llength [$net getBTerms]]} {
      return [list [[lindex [$net getBTerms] 0] getName] $inverted]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [list "" $inverted]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_inv_* $master]} {
      set net [[$inst findITerm A] getNet]
      set inverted [expr {!$inverted}]
    } else {
      return [list [$inst getName] $inverted]
    }
  }
}

# Leaves of a signal near the flop: nets that drive the given pin of
# registers, with their load count and distance
proc leaves {pin source} {
  set found {}
  foreach inst [$::block getInsts] {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [string match ${::prefix}* [$inst getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {[info exists seen([$net getName])]} {
      continue
    }
    set seen([$net getName]) 1
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      continue
    }
    set d [distance $::flop_point [centre [$driver getInst]]]
    if {$d > $::reach || [source_of $net] ne [list $source 0] || [on_held_layer $net]} {
      continue
    }
    lappend found [list $net [expr {[llength [$net getITerms]] - 1}] $d]
  }
  return [lsort -integer -index 2 $found]
}

proc describe_leaf {net} {
  set driver [driver_of $net]
  return "[$net getName] ([[[$driver getInst] getMaster] getName], [expr {[llength [$net getITerms]] - 1}] loads)"
}

# A leaf with room takes the pin. Otherwise the nearest full leaf gives its
# load nearest the flop to a spare buffer, which drives that load and the
# pin.
proc join_leaf {pin source role} {
  set candidates [leaves $pin $source]
  if {[llength $candidates] == 0} {
    utl::error FLW 984 "No $source leaf within reach of the new register."
  }
  foreach candidate $candidates {
    lassign $candidate net loads d
    if {$loads < $::fanout} {
      say "$role leaf before: [describe_leaf $net], [microns $d] um away"
      move_pin [$::flop findITerm $pin] $net
      say "$role leaf after:  [describe_leaf $net]"
      return [list $net]
    }
  }
  lassign [lindex $candidates 0] net loads d
  say "$role leaf before: [describe_leaf $net], [microns $d] um away"
  set nearest ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set here [distance $::flop_point [centre [$iterm getInst]]]
      if {$nearest eq "" || $here < $nearest_distance} {
        set nearest $iterm
        set nearest_distance $here
      }
    }
  }
  set branch [gate buf_1 [anchor $::flop [$nearest getInst]] $role [list A $net]]
  move_pin $nearest $branch
  move_pin [$::flop findITerm $pin] $branch
  say "$role leaf after:  [describe_leaf $net], and [describe_leaf $branch] for [[$nearest getInst] getName]"
  return [list $net $branch]
}

set clock_leaf [join_leaf CLK clk clock]
set reset_leaf [join_leaf RESET_B [lindex [source_of [[$flag findITerm RESET_B] getNet]] 0] reset]
set enable_leaf [join_leaf SCE scan_en scan_enable]

# ------------------------------------------------------------------------------
# Scan chain
# ------------------------------------------------------------------------------
# The flop goes between the two chain neighbours on its own clock leaf that
# add the least wire, where the earlier one's output stays off the held
# layers.
set best ""
foreach iterm [[lindex $clock_leaf end] getITerms] {
  set inst [$iterm getInst]
  if {$inst eq $flop || [$iterm isOutputSignal]} {
    continue
  }
  set scan_in [$inst findITerm SCD]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    continue
  }
  set previous [driver_of [$scan_in getNet]]
  if {$previous eq "NULL" || [[$previous getMTerm] getName] ne "Q" || [on_held_layer [$scan_in getNet]]} {
    continue
  }
  set before [centre [$previous getInst]]
  set after [centre $inst]
  set added [expr {[distance $before $flop_point] + [distance $flop_point $after] - [distance $before $after]}]
  if {$best eq "" || $added < $best_added} {
    set best $scan_in
    set best_added $added
  }
}
if {$best eq ""} {
  utl::error FLW 985 "No chain hop on the new register's clock leaf."
}
set chain_net [$best getNet]
set previous [[driver_of $chain_net] getInst]
move_pin [$flop findITerm SCD] $chain_net
move_pin $best $format_q
say "chain: [$previous getName] -> [$flop getName] -> [[$best getInst] getName], [microns $best_added] um added"

# The chain record of the layout gains the flop after its new predecessor.
set record [open $::env(ECO_CHAINS_IN)]
set lines [split [string trimright [read $record] "\n"] "\n"]
close $record
set out {}
set header -1
set found 0
foreach line $lines {
  if {![string match " *" $line]} {
    set header [llength $out]
  }
  lappend out $line
  if {[string trim $line] eq [$previous getName]} {
    lappend out "  [$flop getName]"
    lassign [lindex $out $header] scan_in scan_out length
    lset out $header "$scan_in $scan_out [expr {$length + 1}]"
    set found 1
  }
}
if {!$found} {
  utl::error FLW 986 "[$previous getName] is in no chain of the record."
}
set record [open $::env(ECO_CHAINS_OUT) w]
puts $record [join $out "\n"]
close $record

# ------------------------------------------------------------------------------
# Spares held again, and the list for the route
# ------------------------------------------------------------------------------
foreach group [lsort [array names used]] {
  say "group $group: [llength $used($group)] used: [join $used($group) {, }]"
}
foreach group [lsort [array names members]] {
  set left 0
  foreach key [array names spares $group,*] {
    if {![string match *,tie* $key]} {
      incr left [llength $spares($key)]
    }
  }
  say "group $group: $left logic spares left"
}
foreach inst [$block getInsts] {
  if {[string match ${prefix}* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Each touched net, with the boxes of the pins that it lost and of those that
# it has now
set list [open $::env(ECO_NETS) w]
foreach name [lsort [array names touched]] {
  set net [$block findNet $name]
  puts $list "net $name"
  foreach box $touched($name) {
    puts $list "lost $box"
  }
  foreach iterm [$net getITerms] {
    puts $list "kept [pin_box $iterm]"
  }
}
close $list
say "nets touched: [llength [array names touched]]"
close $report
