set failures 0

proc fail { message } {
  puts "FAIL $message"
  incr ::failures
}

# INPUTS
foreach name {LEVEL DEF OUT PLATFORM_DIR SRAM_DIR SCAN_CLOCK SCAN_HIGH} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "FAIL $name is not set"
    exit 1
  }
}
set level $::env(LEVEL)
set out $::env(OUT)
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
    if { [regexp {^chain (\d+) in (\d+) out (\d+) length (\d+) invert (\d)$} $line -> chain in_bit out_bit length invert] } {
      dict set slice_chains $in_bit [list $out_bit $length $invert]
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

# CELL CLASSES
proc is_scan_flop { inst } { return [regexp {^sg13g2_sdf} [[$inst getMaster] getName]] }
proc is_plain_flop { inst } { return [regexp {^sg13g2_(df|dlh|dll|sdl)} [[$inst getMaster] getName]] }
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
proc bus_bit { name } {
  if { [regexp {\[(\d+)\]$} $name -> bit] } { return $bit }
  return -1
}

# Scan loads of a net, through buffers and inverters: each is a list of
# kind (flop, slice or port), object, pin and polarity
proc scan_loads { net polarity } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } { continue }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set repeater [repeater_polarity $inst]
    if { $repeater >= 0 } {
      set next [output_net $inst]
      if { $next ne "NULL" } {
        lappend loads {*}[scan_loads $next [expr { $polarity ^ $repeater }]]
      }
    } elseif { $pin eq "SCD" && [is_scan_flop $inst] } {
      lappend loads [list flop $inst $pin $polarity]
    } elseif { [[$inst getMaster] isBlock] && [string match {scan_in\[*\]} $pin] } {
      lappend loads [list slice $inst $pin $polarity]
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*\]} [$bterm getName]] } {
      lappend loads [list port $bterm [$bterm getName] $polarity]
    }
  }
  return $loads
}

# TRACE
# Each chain runs from its scan_in bit, through SCD and Q of every flop
# (and through the slices' own chains at the top), to exactly one scan_out
# bit. A fork, a loop or a dead end fails the chain.
set chains {}
set on_chain [dict create]
set members [open $out/members.txt w]
foreach bterm [$block getBTerms] {
  if { ![string match {scan_in\[*\]} [$bterm getName]] } { continue }
  set in_bit [bus_bit [$bterm getName]]
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    fail "scan_in\[$in_bit\] is not connected"
    continue
  }
  set length 0
  set polarity 0
  set end ""
  while { 1 } {
    set loads [scan_loads $net $polarity]
    if { [llength $loads] != 1 } {
      set kinds [lmap load $loads { lindex $load 0 }]
      set end "[llength $loads] scan loads ($kinds) on net [$net getName]"
      break
    }
    lassign [lindex $loads 0] kind object pin polarity
    if { $kind eq "port" } {
      set end [bus_bit $pin]
      break
    }
    if { $kind eq "slice" } {
      set slice_bit [bus_bit $pin]
      if { ![dict exists $slice_chains $slice_bit] } {
        set end "slice [$object getName] has no traced chain on scan_in\[$slice_bit\]"
        break
      }
      lassign [dict get $slice_chains $slice_bit] slice_out slice_length slice_invert
      puts $members "$in_bit [$object getName]/scan_in\[$slice_bit\] $slice_length"
      incr length $slice_length
      set polarity [expr { $polarity ^ $slice_invert }]
      set net [[$object findITerm "scan_out\[$slice_out\]"] getNet]
      if { $net eq "NULL" } {
        set end "[$object getName]/scan_out\[$slice_out\] is not connected"
        break
      }
      continue
    }
    set name [$object getName]
    if { [dict exists $on_chain $name] } {
      set end "flop $name is reached twice"
      break
    }
    dict set on_chain $name $in_bit
    puts $members "$in_bit $name 1"
    incr length
    set net [[$object findITerm Q] getNet]
    if { $net eq "NULL" } {
      set end "flop $name drives nothing from Q"
      break
    }
  }
  if { ![string is integer -strict $end] } {
    fail "chain from scan_in\[$in_bit\] stops after $length flops: $end"
    continue
  }
  if { $length == 0 } {
    fail "scan_in\[$in_bit\] reaches scan_out\[$end\] through no flop"
    continue
  }
  lappend chains [list $in_bit $end $length $polarity]
}
close $members

set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  if { [is_scan_flop $inst] } {
    incr scan_flops
    if { ![dict exists $on_chain [$inst getName]] } {
      fail "scan flop [$inst getName] is on no chain"
    }
  } elseif { [is_plain_flop $inst] } {
    incr plain_flops
  }
}

set table [open $out/chains.txt w]
foreach chain [lsort -integer -index 0 $chains] {
  lassign $chain in_bit out_bit length invert
  puts "chain $in_bit: scan_in\[$in_bit\] to scan_out\[$out_bit\], $length flops[expr { $invert ? ", inverted" : "" }]"
  puts $table "chain $in_bit in $in_bit out $out_bit length $length invert $invert"
}
close $table
puts "$level: [llength $chains] chains, [dict size $on_chain] of $scan_flops scan flops on them, $plain_flops flops or latches without scan"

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
      #20 clock = 1'b1;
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
      #10 clock = 1'b0;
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
