set level [lindex $argv 0]
set out [lindex $argv 1]
set file_list [lindex $argv 2]
set threads [lindex $argv 3]
set parameters [lsearch -all -inline -not -exact [lrange $argv 4 end] by_module]
set by_module [expr {"by_module" in $argv}]

# LIBRARIES
# The cells come first, since the first Liberty file sets the units.
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach size {256x64 256x16 256x48} {
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib
}
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Fill, decap, antenna and pad cells are for the layout alone.
set_dont_use -quiet {sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp sg13g2_sighold sg13g2_IOPad*}
set_thread_count $threads

# SOURCES
set files {}
foreach line [split [read [open $file_list]] "\n"] {
  if {[string trim $line] ne ""} { lappend files [string trim $line] }
}
set options [list -top $level]
foreach parameter $parameters { lappend options -parameter $parameter }
# The slice is hardened on its own, so the top keeps it as a black box.
if {$level eq "lrc_top"} { lappend options -blackbox lrc_slice }
read_rtl {*}$options $files

# The area report by module keeps every module, with logic still optimised across their borders.
if {$by_module} { set_keep_hierarchy -all -across }

# REGISTERS
# Registers keep their names and polarity, and constant or equal ones stay, so that sign-off can pair
# them with the RTL. This holds from before the design is linked.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# CONSTRAINTS
read_sdc -read_dir /opt/signoff constraints/${level}_func.sdc

# Port delays count from the mean clock arrival at the registers, so the clocks are taken as ideal here.
# An estimated tree would credit its latency to every input path.
set_clock_latency 0 [all_clocks]

# A late derate 5% above the sign-off one leaves room for what placement and wires lose.
set_timing_derate -late 1.10 -cell_delay

# Clock gates and the root mux stay as instantiated, the always-open ones too. The wrappers in rtl/common
# name their kit cells u_gate and u_mux.
set clock_cells [get_cells -hierarchical -quiet -filter {is_hierarchical == false} {*u_gate *u_mux}]
puts "clock cells kept: [llength $clock_cells]"
if {[llength $clock_cells]} { set_dont_touch $clock_cells }

# SYNTHESIS
if {$by_module} {
  synthesize
  report_cell_usage > $out/cells_by_module.txt
  exit 0
}
synthesize -stages $out/stages
report_results > $out/results.txt
report_checks -path_count 20 > $out/paths.txt
report_cell_usage > $out/cells.txt
report_memories > $out/memories.txt
write_register_record $out/registers.tsv
write_netlist $out/synth.v
