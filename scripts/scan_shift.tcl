set failures 0

proc fail { message } {
  puts "FAIL $message"
  incr ::failures
}

# INPUTS
foreach name {LEVEL DEF OUT PLATFORM_DIR SRAM_DIR SCAN_CLOCK SCAN_HIGH LENGTH_LIMIT SYNC_PATTERN} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "FAIL $name is not set"
    exit 1
  }
}
set level $::env(LEVEL)
set out $::env(OUT)
set length_limit $::env(LENGTH_LIMIT)
set tree_roots [expr { [info exists ::env(TREE_ROOTS)] ? $::env(TREE_ROOTS) : {} }]
file mkdir $out

read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach lef [glob $::env(SRAM_DIR)/lef/RM_IHPSG13_1P_256x*_c2_bm_bist.lef] {
  read_lef $lef
}

# At the top the slice chains are taken from the slice's own trace, never
# from a list that the flow wrote
set slice_chains [dict create]
if { [info exists ::env(SLICE_LEF)] && $::env(SLICE_LEF) ne "" } {
  read_lef $::env(SLICE_LEF)
  set table [open $::env(SLICE_CHAINS)]
  foreach line [split [read $table] \n] {
    if { [regexp {^chain (\d+) in (\d+) out (\d+) length (\d+) invert (\d) latches (\d+) end (\S+) first_stage (\d)$} \
            $line -> chain in_bit out_bit length invert latches last first_stage] } {
      dict set slice_chains $in_bit [list $out_bit $length $invert $latches $last $first_stage]
    }
  }
  close $table
  if { [dict size $slice_chains] == 0 } {
    puts "FAIL no slice chains in $::env(SLICE_CHAINS)"
    exit 1
  }
}
read_def $::env(DEF)
set block [ord::get_db_block]

foreach root $tree_roots {
  lassign [split $root /] inst_name pin
  set inst [$block findInst $inst_name]
  if { $inst eq "NULL" || [$inst findITerm $pin] eq "NULL" } {
    puts "FAIL clock tree root $root is not in the layout"
    exit 1
  }
}

# CELL CLASSES
proc is_scan_flop { inst } { return [regexp {^sg13g2_sdf} [[$inst getMaster] getName]] }
proc is_latch { inst } { return [regexp {^sg13g2_dl[hl]} [[$inst getMaster] getName]] }
proc is_plain_flop { inst } { return [regexp {^sg13g2_df} [[$inst getMaster] getName]] }
proc is_clock_gate { inst } { return [regexp {^sg13g2_s?lgcp} [[$inst getMaster] getName]] }
proc repeater_polarity { inst } {
  set name [[$inst getMaster] getName]
  if { [regexp {^sg13g2_(buf|dlygate|dlygate4sd)} $name] } { return 0 }
  if { [regexp {^sg13g2_inv} $name] } { return 1 }
  return -1
}
proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } { return [$iterm getNet] }
  }
  return NULL
}
proc input_net { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } { return NULL }
  return [$iterm getNet]
}
proc driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { return $iterm }
  }
  return NULL
}
proc bus_bit { name } {
  if { [regexp {\[(\d+)\]$} $name -> bit] } { return $bit }
  return -1
}

# CLOCK TREES
# A register's tree is found by walking back from its clock pin through
# repeaters and clock gates to the first other driver, a port, or one of
# the generated clock pins in TREE_ROOTS (the divided clocks of the top).
set trees [dict create]
proc clock_tree { net } {
  if { $net eq "NULL" } { return "none" }
  set name [$net getName]
  if { [dict exists $::trees $name] } { return [dict get $::trees $name] }
  set tree "none"
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } { set tree [$bterm getName] }
  }
  set iterm [driver $net]
  if { $iterm ne "NULL" } {
    set inst [$iterm getInst]
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    if { $pin in $::tree_roots } {
      set tree $pin
    } elseif { [repeater_polarity $inst] >= 0 } {
      set tree [clock_tree [input_net $inst A]]
    } elseif { [is_clock_gate $inst] } {
      set tree [clock_tree [input_net $inst CLK]]
    } else {
      set tree $pin
    }
  }
  dict set ::trees $name $tree
  return $tree
}
proc register_tree { inst } {
  foreach pin {CLK GATE GATE_N} {
    if { [$inst findITerm $pin] ne "NULL" } { return [clock_tree [input_net $inst $pin]] }
  }
  return "none"
}

# A synchronizer's first stage matches SYNC_PATTERN and takes its data
# from outside the synchronizer
proc sync_first_stage { inst } {
  if { ![string match $::env(SYNC_PATTERN) [$inst getName]] } { return 0 }
  set net [input_net $inst D]
  while { $net ne "NULL" } {
    set iterm [driver $net]
    if { $iterm eq "NULL" } { return 1 }
    set source [$iterm getInst]
    if { [repeater_polarity $source] < 0 } {
      return [expr { ![string match $::env(SYNC_PATTERN) [$source getName]] }]
    }
    set net [input_net $source A]
  }
  return 1
}

# Scan loads of a net, through buffers, delay cells and inverters: each is
# a list of kind (flop, latch, slice or port), object, pin, polarity and
# the number of repeaters passed
proc scan_loads { net polarity {repeaters 0} } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } { continue }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set repeater [repeater_polarity $inst]
    if { $repeater >= 0 } {
      set next [output_net $inst]
      if { $next ne "NULL" } {
        lappend loads {*}[scan_loads $next [expr { $polarity ^ $repeater }] [expr { $repeaters + 1 }]]
      }
    } elseif { $pin eq "SCD" && [is_scan_flop $inst] } {
      lappend loads [list flop $inst $pin $polarity $repeaters]
    } elseif { $pin eq "D" && [is_latch $inst] } {
      lappend loads [list latch $inst $pin $polarity $repeaters]
    } elseif { [[$inst getMaster] isBlock] && [string match {scan_in\[*\]} $pin] } {
      lappend loads [list slice $inst $pin $polarity $repeaters]
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*\]} [$bterm getName]] } {
      lappend loads [list port $bterm [$bterm getName] $polarity $repeaters]
    }
  }
  return $loads
}

# TRACE
# Each chain runs from its scan_in bit, through SCD and Q of every flop
# (and through the slices' own chains at the top), to exactly one scan_out
# bit. A fork, a loop or a dead end fails the chain. A latch on the chain
# is a lockup latch, and a chain may change clock tree only across one.
set chains {}
set on_chain [dict create]
set members [open $out/members.txt w]
foreach bterm [$block getBTerms] {
  if { ![string match {scan_in\[*\]} [$bterm getName]] } { continue }
  set in_bit [bus_bit [$bterm getName]]
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    fail "chain $in_bit: scan_in\[$in_bit\] is not connected"
    continue
  }
  set length 0
  set latches 0
  set repeaters 0
  set polarity 0
  set end ""
  set last ""
  set last_first_stage 0
  set tree_path {}
  set crossings {}
  set latch_since_tree 0
  while { 1 } {
    set loads [scan_loads $net $polarity]
    if { [llength $loads] != 1 } {
      set kinds [lmap load $loads { lindex $load 0 }]
      set end "[llength $loads] scan loads ($kinds) on net [$net getName]"
      break
    }
    lassign [lindex $loads 0] kind object pin polarity passed
    incr repeaters $passed
    if { $kind eq "port" } {
      set end [bus_bit $pin]
      break
    }

    # Member and its clock tree
    if { $kind eq "slice" } {
      set slice_bit [bus_bit $pin]
      if { ![dict exists $slice_chains $slice_bit] } {
        set end "slice [$object getName] has no traced chain on scan_in\[$slice_bit\]"
        break
      }
      lassign [dict get $slice_chains $slice_bit] slice_out slice_length slice_invert slice_latches slice_last slice_first
      set tree [clock_tree [[$object findITerm $::env(SLICE_CLOCK)] getNet]]
      set name "[$object getName]/scan_in\[$slice_bit\]"
      if { [dict exists $on_chain $name] } {
        set end "slice chain $name is reached twice"
        break
      }
      dict set on_chain $name $in_bit
    } else {
      set name [$object getName]
      if { [dict exists $on_chain $name] } {
        set end "[expr { $kind eq "latch" ? "latch" : "flop" }] $name is reached twice"
        break
      }
      dict set on_chain $name $in_bit
      set tree [register_tree $object]
    }

    if { $kind eq "latch" } {
      incr latches
      set latch_since_tree 1
      puts $members "$in_bit $name 0 $tree latch"
      set net [[$object findITerm Q] getNet]
      if { $net eq "NULL" } {
        set end "latch $name drives nothing from Q"
        break
      }
      continue
    }
    if { [llength $tree_path] == 0 || [lindex $tree_path end] ne $tree } {
      if { [llength $tree_path] > 0 && !$latch_since_tree } {
        lappend crossings "[lindex $tree_path end] to $tree at $name"
      }
      lappend tree_path $tree
    }
    set latch_since_tree 0

    if { $kind eq "slice" } {
      puts $members "$in_bit $name $slice_length $tree slice"
      incr length $slice_length
      incr latches $slice_latches
      set last "[$object getName]/$slice_last"
      set last_first_stage $slice_first
      set polarity [expr { $polarity ^ $slice_invert }]
      set net [[$object findITerm "scan_out\[$slice_out\]"] getNet]
      if { $net eq "NULL" } {
        set end "[$object getName]/scan_out\[$slice_out\] is not connected"
        break
      }
      continue
    }
    puts $members "$in_bit $name 1 $tree flop"
    incr length
    set last $name
    set last_first_stage [sync_first_stage $object]
    set net [[$object findITerm Q] getNet]
    if { $net eq "NULL" } {
      set end "flop $name drives nothing from Q"
      break
    }
  }
  if { ![string is integer -strict $end] } {
    fail "chain $in_bit: stops after $length flops: $end"
    continue
  }
  if { $length == 0 } {
    fail "chain $in_bit: scan_in\[$in_bit\] reaches scan_out\[$end\] through no flop"
    continue
  }

  # Structural rules
  if { $length >= $length_limit } {
    fail "chain $in_bit: $length flops, not under $length_limit"
  }
  foreach crossing $crossings {
    fail "chain $in_bit: clock tree changes from $crossing without a lockup latch"
  }
  if { $last_first_stage } {
    fail "chain $in_bit: ends on the synchronizer first stage $last"
  }
  lappend chains [list $in_bit $end $length $polarity $latches $last $last_first_stage [join $tree_path " > "] $repeaters]
}
close $members

set scan_flops 0
set chained_flops 0
set registers_off_chain 0
foreach inst [$block getInsts] {
  if { [is_scan_flop $inst] } {
    incr scan_flops
    if { [dict exists $on_chain [$inst getName]] } {
      incr chained_flops
    } else {
      fail "scan flop [$inst getName] is on no chain"
    }
  } elseif { [is_plain_flop $inst] || ([is_latch $inst] && ![dict exists $on_chain [$inst getName]]) } {
    incr registers_off_chain
    fail "[[$inst getMaster] getName] [$inst getName] is not scanned"
  }
}

foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] || [$inst findITerm "scan_in\[0\]"] eq "NULL" } { continue }
  foreach slice_bit [dict keys $slice_chains] {
    if { ![dict exists $on_chain "[$inst getName]/scan_in\[$slice_bit\]"] } {
      fail "slice chain [$inst getName]/scan_in\[$slice_bit\] is on no chain"
    }
  }
}

set table [open $out/chains.txt w]
foreach chain [lsort -integer -index 0 $chains] {
  lassign $chain in_bit out_bit length invert latches last first_stage tree_path repeaters
  puts "chain $in_bit: scan_in\[$in_bit\] to scan_out\[$out_bit\], $length flops, $latches lockup latches,\
    $repeaters repeaters, trees $tree_path, ends on $last[expr { $invert ? ", inverted" : "" }]"
  puts $table "chain $in_bit in $in_bit out $out_bit length $length invert $invert latches $latches end $last first_stage $first_stage"
}
close $table
puts "$level: [llength $chains] chains, $chained_flops of $scan_flops scan flops on them,\
  $registers_off_chain flops or latches without scan, limit under $length_limit flops a chain"

# NETLIST
write_verilog $out/netlist.v

# Empty models of the SRAMs, and of the slice where no netlist is given:
# in shift mode nothing on a chain passes through them
set stubs [open $out/stubs.v w]
set masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } { dict set masters [$master getName] $master }
}
dict for {name master} $masters {
  if { $name eq "lrc_slice" && [info exists ::env(SLICE_NETLIST)] } { continue }
  set widths [dict create]
  set directions [dict create]
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] in {POWER GROUND} } { continue }
    set pin [$mterm getName]
    set base [regsub {\[\d+\]$} $pin {}]
    set width [expr { [bus_bit $pin] + 1 }]
    if { ![dict exists $widths $base] || [dict get $widths $base] < $width } { dict set widths $base $width }
    dict set directions $base [expr { [$mterm getIoType] eq "OUTPUT" ? "output" : "input" }]
  }
  puts $stubs "module $name ([join [dict keys $widths] {, }]);"
  dict for {base width} $widths {
    puts $stubs "  [dict get $directions $base] [expr { $width > 0 ? "\[[expr { $width - 1 }]:0\] " : "" }]$base;"
  }
  puts $stubs "endmodule\n"
}
close $stubs

# TESTBENCH
# Every input is held at 0 but the shift clock and the ports in SCAN_HIGH.
# Each chain gets its own pseudo-random stream, changed while the clock is
# low, and its scan_out bit is compared after every rising edge from the
# edge on which the first bit should arrive.
set cycles 0
foreach chain $chains {
  set cycles [expr { max($cycles, [lindex $chain 2]) }]
}
set cycles [expr { $cycles + 256 }]
set widths [dict create]
set directions [dict create]
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } { continue }
  set base [regsub {\[\d+\]$} [$bterm getName] {}]
  set width [expr { [bus_bit [$bterm getName]] + 1 }]
  if { ![dict exists $widths $base] || [dict get $widths $base] < $width } { dict set widths $base $width }
  dict set directions $base [$bterm getIoType]
}

if { ![dict exists $widths $::env(SCAN_CLOCK)] || ![dict exists $widths scan_in] || ![dict exists $widths scan_out] } {
  puts "FAIL $level has no port $::env(SCAN_CLOCK), scan_in or scan_out"
  exit 1
}

set bench [open $out/bench.v w]
puts $bench "`timescale 1ns/1ps"
puts $bench "module scan_shift_bench;"
puts $bench "  reg clock = 1'b0;"
puts $bench "  reg \[[expr { max([dict get $widths scan_in], 1) - 1 }]:0\] stream = 0;"
set connections {}
dict for {base width} $widths {
  set range [expr { $width > 0 ? "\[[expr { $width - 1 }]:0\] " : "" }]
  if { [dict get $directions $base] eq "OUTPUT" } {
    puts $bench "  wire $range$base;"
  } else {
    set value 0
    if { $base in $::env(SCAN_HIGH) } { set value "{[expr { max($width, 1) }]{1'b1}}" }
    if { $base eq $::env(SCAN_CLOCK) } { set value "clock" }
    if { $base eq "scan_in" } { set value "stream" }
    puts $bench "  wire $range$base = $value;"
  }
  lappend connections ".$base\($base\)"
}
puts $bench "  $level dut ([join $connections {, }]);"
puts $bench ""
set count [llength $chains]
puts $bench "  localparam CHAINS = $count;"
puts $bench "  localparam CYCLES = $cycles;"
puts $bench "  integer in_bit \[0:CHAINS-1\];"
puts $bench "  integer out_bit \[0:CHAINS-1\];"
puts $bench "  integer length \[0:CHAINS-1\];"
puts $bench "  reg invert \[0:CHAINS-1\];"
puts $bench "  reg sent \[0:CHAINS-1\]\[1:CYCLES\];"
puts $bench "  reg \[31:0\] lfsr \[0:CHAINS-1\];"
puts $bench "  integer errors \[0:CHAINS-1\];"
puts $bench "  integer compared \[0:CHAINS-1\];"
puts $bench "  integer chain, cycle, failed;"
puts $bench "  reg bit_out;"
puts $bench ""
puts $bench "  initial begin"
set index 0
foreach chain $chains {
  lassign $chain in_bit out_bit length invert
  puts $bench "    in_bit\[$index\] = $in_bit; out_bit\[$index\] = $out_bit; length\[$index\] = $length; invert\[$index\] = $invert;"
  incr index
}
# The outputs are strobed at the end of each cycle, where the shift constraints time them, so that a
# chain ending in a lockup latch, which passes its last bit at the falling edge, is read right.
puts $bench {    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      lfsr[chain] = 32'h1234567 * (chain + 1) + 32'h9e3779b9;
      errors[chain] = 0;
      compared[chain] = 0;
    end
    for (cycle = 1; cycle <= CYCLES; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        sent[chain][cycle] = lfsr[chain][0];
        stream[in_bit[chain]] = lfsr[chain][0];
      end
      #10 clock = 1'b1;
      #20 clock = 1'b0;
      #10;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle >= length[chain]) begin
          bit_out = scan_out[out_bit[chain]] ^ invert[chain];
          compared[chain] = compared[chain] + 1;
          if (bit_out !== sent[chain][cycle - length[chain] + 1]) begin
            if (errors[chain] < 3)
              $display("MISMATCH chain %0d cycle %0d: scan_out[%0d] = %b, sent %b", in_bit[chain], cycle,
                       out_bit[chain], scan_out[out_bit[chain]], sent[chain][cycle - length[chain] + 1]);
            errors[chain] = errors[chain] + 1;
          end
        end
      end
    end
    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("chain %0d: %0d flops, %0d bits compared, %0d wrong", in_bit[chain], length[chain],
               compared[chain], errors[chain]);
      if (errors[chain] != 0 || compared[chain] == 0)
        failed = failed + 1;
    end
    if (failed == 0)
      $display("SCAN SHIFT PASS: %0d traced chains", CHAINS);
    else
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    $finish;
  end
endmodule}
close $bench

if { $failures > 0 } {
  puts "scan_shift $level: $failures failed"
  exit 1
}
puts "scan_shift $level: traced"
